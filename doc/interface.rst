=========================================
Alkalurops-CAL interface specification
=========================================

Alkalurops-CAL takes four 12-bit samples per 1 GHz cycle from the converter,
corrects them and passes them on to the channelizer with a fixed latency and
no stalls. It drives the hop index of the pilot tone generator and is
configured and observed over the register ring of the SoC. The function
behind the ports is given in the Alkalurops-CAL specification.


1. Ports
========

The ports are listed below in the order of the module header of
alkalurops_cal.

===========  ====  =====  ==========  =====  =============================================================
Port         Dir   Width  Clock       Edge   Function
===========  ====  =====  ==========  =====  =============================================================
clk_smp      in    1                  west   converter data clock, 1.0 GHz
rst_n        in    1      async       west   converter-domain reset, active low
adc_data     in    48     clk_smp     west   four samples, lane j in bits 12j+11..12j, lane 0 earliest
adc_valid    in    1      clk_smp     west   adc_data holds a valid word
chz_data     out   48     clk_smp     east   corrected samples, same lane order
chz_valid    out   1      clk_smp     east   chz_data holds a valid word
hop_clk      out   1                  south  forwarded clock, 250 MHz, 50% duty cycle, free-running
hop_idx      out   6      hop_clk     south  hop index to the tone generator
ring_clk     in    1                  south  register ring clock, 100 MHz, asynchronous to all others
ring_rst_n   in    1      async       south  ring-domain reset, active low
ring_in      in    16     ring_clk    south  ring words from the previous node
ring_out     out   16     ring_clk    south  ring words to the next node
tst_clk      in    1                  south  scan shift clock, 100 MHz
tst_mode     in    1      static      south  1 selects shift mode
scan_en      in    1      tst_clk     south  scan enable
scan_in      in    8      tst_clk     south  scan chain inputs
scan_out     out   8      tst_clk     south  scan chain outputs
===========  ====  =====  ==========  =====  =============================================================

Samples are 12-bit two's complement. Lane 0 is the earliest sample of the
cycle. In the RTL scan_en and scan_in are unused and scan_out is tied to 0.
After scan insertion eight chains run from scan_in to scan_out. In shift mode
tst_clk drives every flop, every clock gate passes it and both resets are held
inactive. tst_mode is 0 in functional operation and changes only while the
block is idle.


2. Timing at the ports
======================

The port budgets below hold at SS in mode func (mode shift for the scan
ports). Input and output delays count from the mean clock arrival at the port
registers of the interface, except hop_idx, which is timed against hop_clk at
its pin. In the timing analysis every port has a BUFx2_ASAP7_75t_L as
driver and a load of 5 fF.

==========================  =========  =========  ============  ==============================
Ports                       Clock      Input      Output        Reference
==========================  =========  =========  ============  ==============================
adc_data, adc_valid         clk_smp    0.45 ns                  mean arrival at port registers
chz_data, chz_valid         clk_smp               0.50 ns       mean arrival at port registers
hop_idx                     hop_clk               1.8 ns        hop_clk pin
ring_in, ring_out           ring_clk   4.5 ns     4.5 ns        mean arrival at port registers
scan_en, scan_in, scan_out  tst_clk    4.5 ns     4.5 ns        mean arrival at port registers
==========================  =========  =========  ============  ==============================

The minimum input and output delays are 0. The registers on each port path
are clocked within 30 ps of the mean arrival of their interface. rst_n and
ring_rst_n are asynchronous and reach only reset synchronizers. tst_mode is
held constant in each mode.


3. Behaviour at the ports
=========================

3.1 Converter input
-------------------

Every clk_smp edge samples adc_valid, and adc_data is taken only when
adc_valid is 1. Valid words may come with gaps of any length. The datapath
keeps its latency through a gap, and the phase labels keep counting, so lane
j of a cycle whose group bit is g always carries phase 4g + j. A sample whose
filter window reaches into a cycle without adc_valid is corrected with the
centre tap alone.

3.2 Channelizer output
----------------------

The word sampled on edge E0 appears on chz_data after edge E7, seven cycles
later, with chz_valid set. A cycle without adc_valid gives chz_valid low seven
cycles later, and chz_data then holds its last value. With SUB_EN = 1
chz_data carries the residual after tone subtraction, and with SUB_EN = 0 the
corrected samples.

3.3 Tone generator
------------------

hop_clk is a free-running 250 MHz clock, high for 2 ns and low for 2 ns. It
is made from clk_smp by a divide-by-4 register on the always-on branch, and
its rising edge is the rising edge of the engine clock clk_q. It runs
whenever clk_smp runs, during resets and while the block idles. hop_idx
changes only after a hop_clk rising edge and is stable from 1.8 ns before the
next one (section 2). hop_idx holds while CAL_EN is 0 and while a sweep end
waits for the solver.

When rst_n is released the division phase is cleared once, and one low time
of hop_clk can then be between 1 and 4 ns. The high time stays 2 ns, and
hop_idx is 0 throughout. The two copies on a ring each take their hop_clk
phase from their own rst_n release. In four-state simulation hop_clk is
unknown from power-up until the fourth clk_smp edge after rst_n rises.

In zero-delay simulation hop_clk rises in the same time step as hop_idx
changes, after it, so a register on hop_clk takes each new index one hop_clk
cycle earlier than the hardware does. An index lasts a whole hop, so this is
harmless, but a simulation check must not count cycles from a hop_clk edge to
an index change. In shift mode hop_clk carries tst_clk.

3.4 Reset behaviour
-------------------

The state of each port while a reset is asserted is given below.

===================  ==========================================  =====================================
Port                 Converter domains in reset (rst_n)          Ring domain in reset (ring_rst_n)
===================  ==========================================  =====================================
adc_data, adc_valid  ignored                                     used as normal
chz_data, chz_valid  0 and 0                                     as normal
hop_clk              runs                                        as normal
hop_idx              0                                           as normal
ring_in              as normal, see section 4.3                  dropped
ring_out             as normal                                   0 (idle) from the next ring_clk edge
scan_out             no meaning in mode func                     no meaning in mode func
===================  ==========================================  =====================================

With clk_smp running, chz_data and chz_valid reach 0 within 8 clk_smp edges
after rst_n falls, and hop_idx reaches 0 within 16.

The converter domains leave reset on the 27th clk_smp edge after rst_n rises,
after two synchronizer stages, the clear of the division phase, a count of 20
cycles and the alignment to a clk_q edge. The count is one edge longer if
rst_n rises too close to the first edge to be taken on it. The first word
accepted is the one presented in the cycle after the release edge. The ring
domain accepts a frame whose header arrives from the third ring_clk edge after
ring_rst_n rises. Words that arrive earlier are dropped, so the ring master
sends idle words until then. A data word of a cut frame that arrives after
that point is taken as a header if its bit 15 is set.


4. Register ring
================

4.1 Frames
----------

The ring carries 16-bit words. A frame is two consecutive words, a header and
a data word, and the idle word is 0x0000. A header is a word with bit 15 set
that is not the data word of a frame. Frames may follow each other without
idle words between them. The header fields are listed below.

=======  ==============================  ===================================
Bits     Request                         Response
=======  ==============================  ===================================
15       1                               1
14       W (1 write, 0 read)             W, as in the request
13       0                               1
12:8     node count                      [12:11] status, [10:8] 0
7:0      register address                register address
=======  ==============================  ===================================

The response status is 0 (OK), 1 (ERR_RESET) or 2 (ERR_ADDR). The data word
of a write request carries the value to write, and that of a read request is
ignored. The data word of a response carries the register value, for a write
the value after the write with its clamp applied. An error response carries
0x0000.

4.2 Node behaviour and addressing
---------------------------------

Each node passes every word from ring_in to ring_out through two ring_clk
registers, a latency of two cycles. The two copies of the block sit on one
ring and are addressed by position, with no strap pin. The first node after
the ring master is position 0. A node handles the words that pass through it
as follows:

- a request with node count 0 is claimed and replaced in the same slot by the
  response, header and data,
- a request with a node count other than 0 is passed on with the count
  decreased by 1,
- a response and any word that is not a header pass unchanged.

A request that reaches the master again unclaimed shows that no node sat at
that position. For example, a read of MU (0x03) in the second copy is sent as
0x8103 0x0000. The first copy passes it on as 0x8003 0x0000, and the second
copy answers 0xA003 0x0006 after reset.

4.3 Status
----------

The status of a claimed request is decided in the following order:

1. A read of ID or RSTAT is OK in every state, and a write to either gives
   ERR_ADDR.
2. While the converter domains are in reset (RSTAT.CONV_READY = 0), every
   other address, unmapped ones included, gives ERR_RESET, and a write is
   discarded.
3. An unmapped address, or a write to a read-only register, gives ERR_ADDR
   and has no effect.
4. Otherwise the status is OK.


5. Registers
============

Registers are 16 bits wide, and bits above a field read as 0. A write to CTRL
keeps bits [1:0] only, and a write to CLIP_CLR keeps bit 0 only. The clamps
of MU, LOOP_SHIFT and HOP_COUNT apply to the whole 16-bit value written, so
0xFFFF written to MU gives 12. Configuration registers (RW, and the request
register CLIP_CLR) live in the ring domain and are copied to the converter
domains by the transfer of section 6. Status registers (RO) are read from
the last status snapshot that the ring has captured. The register map is
listed below.

==========  ===========  ======  ======  ==================================================================
Address     Name         Access  Reset   Bits and meaning
==========  ===========  ======  ======  ==================================================================
0x00        ID           RO      0xA1CA  block identifier, always answered
0x01        RSTAT        RO              [0] CONV_READY, [1] CFG_BUSY, always answered
0x02        CTRL         RW      0x0002  [0] CAL_EN, [1] SUB_EN
0x03        MU           RW      6       [3:0] LMS step 2^-MU, written values clamp to 3..12
0x04        LOOP_SHIFT   RW      2       [3:0] loop gain 2^-LOOP_SHIFT, clamp to 1..8
0x05        HOP_COUNT    RW      64      [6:0] hops per sweep, clamp to 1..64
0x06        SETTLE       RW      1024    valid words per hop before the window
0x07        WINDOW       RW      4096    valid words per window, 0 acts as 1
0x08        HOP_BASE     RW      29491   phase increment of hop 0 (1.8 GHz)
0x09        HOP_STEP     RW      47      phase increment step per hop
0x0A        CLIP_CLR     W       0       [0] CLEAR, 1 requests a clear of CLIP, reads 0 (release 1.1)
0x10-0x17   DG_SET0..7   RW      0       manual gain correction, signed, LSB 2^-16
0x18-0x1F   DT_SET0..7   RW      0       manual timing correction, signed, LSB 2^-16 sample
0x20        CSTAT        RO      0       [0] CAL_RUNNING, [1] SOLVE_BUSY, [2] TAP_BUSY
0x21        SWEEPS       RO      0       solves that updated the integrators, wraps
0x22        HOP          RO      0       [5:0] current hop index
0x23        TAPSETS      RO      0       tap sets committed for all eight phases, wraps
0x24        CLIP         RO      0       [7:0] clip flag of each phase (release 1.1)
0x30-0x37   DG0..7       RO      0       gain integrator dg_p[23:8], signed, LSB 2^-16
0x38-0x3F   DT0..7       RO      0       timing integrator dt_p[23:8], signed, LSB 2^-16 sample
0x40-0x47   EST_I0..7    RO      0       estimate I_p[23:8], signed, LSB 1/16 code
0x48-0x4F   EST_Q0..7    RO      0       estimate Q_p[23:8], signed, LSB 1/16 code
==========  ===========  ======  ======  ==================================================================

CONV_READY is 1 when the ring domain sees the converter domains out of reset.
The ring takes the converter reset from the combined reset of the converter
domains (rst_any) through a two-flop synchronizer. rst_any covers the release
sequencer and all four domain resets and is known from the first reset edges
on. CFG_BUSY is 1 while a configuration transfer is pending or running, and
throughout a converter reset. CAL_RUNNING is 1 while the hop sequencer runs,
including the clear at the start of calibration. SOLVE_BUSY covers the solve,
fit and update, and TAP_BUSY the building, copying and committing of a tap
set.

Phase increments count 65536 per sample of the 4 GS/s stream, so 47 is about
2.87 MHz. Every hop in use must lie in the pilot band, 26214 to 32604. In
manual mode (CAL_EN = 0) every configuration transfer loads DG_SET and
DT_SET into the integrators and builds a tap set. After rst_n with CAL_EN = 0,
TAPSETS therefore reads 1 once the tap set of the first transfer has been
committed.

After a ring reset, and while CONV_READY is 0, the status copy in the ring
reads its reset values until the next snapshot arrives. The first status read
after either reset ends therefore returns either those values or a newer
snapshot. When every clock gate has closed, the status copy equals the status
of the engine, because the engine holds its clock on until a snapshot taken
after its last status change has been captured.

5.1 Clip flags
--------------

CLIP and CLIP_CLR are new in release 1.1. In release 1.0 both addresses are
unmapped and answer ERR_ADDR.

Bit p of CLIP is set when a valid word carries a sample of phase p that was
saturated on its way to chz_data. The datapath saturates a sample at two
points, and both count:

- the filter output, where the rounded tap sum lies outside -2048 to 2047
  and y is clamped to that range,
- the residual, where y - T lies outside -2048 to 2047 and e is clamped, but
  only for a word that leaves with SUB_EN = 1, since with SUB_EN = 0 the
  residual does not reach chz_data.

Lane j of a word whose group bit is g carries phase 4g + j (section 3.1), so
a saturated sample in lane j sets bit 4g + j alone. A cycle without adc_valid
sets nothing. A flag stays set until a clear takes effect or rst_n is
asserted. Bits [15:8] of CLIP read 0.

A write to CLIP_CLR with bit 0 set requests a clear. Like any configuration
write it starts a transfer (section 6), and the clear is carried by the first
transfer that starts after the write. Requests made before that transfer
starts give one clear. CLIP_CLR reads as 0, and the response to a write
carries bit 0 of the value written. A write with bit 0 at 0 starts a transfer,
requests nothing and leaves a pending request in place.

The clear takes effect on the third clk_smp edge after the clk_q edge on
which the engine captures the transfer that carries it, whether or not valid
words are passing. Word W is the word that enters the output register on the
second of those edges, which is the first word that can leave on chz_data
with the SUB_EN value of that transfer. Clips of words before W are cleared.
Clips of word W and of every later word are kept, so a clip after the clear
takes effect is never lost, and a clip in word W itself is in CLIP after the
clear. In manual mode (CAL_EN = 0) the transfer that carries a clear also
loads DG_SET and DT_SET and builds a tap set, as every transfer does, so
TAPSETS counts it.

CLIP is read from the status snapshot like the other status registers. While
rst_n and ring_rst_n are high and clk_smp runs, a read whose header arrives 32
ring_clk cycles or more after a word left chz_data shows that word's clips. A
read of CLIP whose header arrives 32 ring_clk cycles or more after a read of
RSTAT, sent after the write to CLIP_CLR, returned CFG_BUSY = 0 shows the
clear. The engine keeps clk_q running until the status copy holds the current
flags, so CLIP stays current while every clock gate is closed.

rst_n clears the flags. ring_rst_n alone leaves them unchanged, drops a clear
requested by a write whose transfer has not started, and clears the ring's
status copy. The first read of CLIP that is answered OK after rst_n ends
therefore returns 0 or the flags of words accepted after the release. After
ring_rst_n ends, the ring acknowledges the first status snapshot without
taking it, because the engine may have loaded it before the ring reset. The
first read accepted after ring_rst_n ends therefore returns 0 or the current
flags, and reads from 32 ring_clk cycles after the ring reset ends return the
current flags. This holds for every status register from release 1.1 on. In
release 1.0 the first reads after a ring reset can return a snapshot loaded
before the reset.


6. Configuration and status transfer
====================================

A write to a configuration register updates the ring register at once and
starts a transfer of the whole configuration to the converter domains. A
transfer also starts when the ring reset ends and when the ring domain sees
the converter reset end, so the copies of the RW registers equal what a ring
read returns once that transfer is captured. No transfer starts while
CONV_READY is 0. A transfer due then starts when the ring sees the converter
domains leave reset. After rst_n ends, the converter domains run on the reset
values of section 5 until the capture, a few tens of clk_smp cycles later (31
in the clip cases testbench), so words accepted in that time leave with
SUB_EN = 1 whatever CTRL holds.

The transfer is a four-phase handshake. When a transfer starts, the ring loads
the configuration bundle, a register set of its own that holds until the next
start, and raises a request. Writes during a transfer therefore cannot change
what the engine captures, and they cause one more transfer. The request is
synchronized into the always-on domain, where it opens every clock gate. On
the first clk_q edge that sees the request, the engine captures the whole
bundle and raises its acknowledge. The ring drops the request on seeing the
acknowledge, and the engine then drops the acknowledge. CFG_BUSY clears when
the ring sees the acknowledge low and no further transfer is due. The clk_h
copy of MU and the clk_smp copy of SUB_EN load from the engine copy on every
edge of their clock. The gates stay open for 8 clk_smp cycles after the
request falls so that these copies load.

The engine uses each field of its copy at a fixed point, listed below.

=============================  ========================================================================
Field                          Used
=============================  ========================================================================
HOP_BASE, HOP_STEP             every clk_q cycle for the increment of the current hop
SETTLE, WINDOW                 on every clk_q edge of settling and of the window, against the count
                               of the hop (specification, section 3.5)
HOP_COUNT                      on the edge that ends each hop's read-modify-write
HOP_COUNT, HOP_BASE, HOP_STEP  taken on the edge that ends a sweep and held for the solve of that sweep
LOOP_SHIFT                     once per update, on the edge that starts it, for the whole update
MU                             at the next clk_h edge after the capture
SUB_EN                         at the next clk_smp edge after the capture
CAL_EN                         at the capture (section 7)
DG_SET, DT_SET                 at each capture while CAL_EN is 0
CLIP_CLR                       at word W, the first word that leaves with the captured SUB_EN
=============================  ========================================================================

The status snapshot returns the other way while clk_q runs. The engine loads
a status bundle and raises a request. The ring captures the bundle and raises
its acknowledge, the engine drops the request, and the ring drops the
acknowledge. A snapshot therefore reflects one clk_q edge. The status bundle
has no reset. A converter reset drops only the request, so a capture by the
ring that the reset meets still takes one whole snapshot, and the ring
clears its copy when it sees the reset.


7. Requests that meet
=====================

Requests can meet on one address or resource in the cases below. Each case
has a defined outcome, or its order is free and both requests complete.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two frames to one register
     - The ring serializes them. Each node handles them in ring order.
   * - Ring write against the engine on configuration
     - A transfer is atomic. The engine captures the whole bundle on one clk_q
       edge and uses each field as section 6 lists. The engine does not write
       configuration registers.
   * - Ring access to the tap banks, error table or accumulators
     - The ring has no path to them. They belong to the engine, and DG, DT and
       the estimates reach the ring only through the status snapshot.
   * - Tap commit against the filter
     - The taps of one phase change on one clk_smp edge. Words whose first
       multiply edge (E3) comes later use the new taps, and no word mixes old
       and new taps of one phase. During the copy of a tap set the phases
       change one after another.
   * - Bank swap while the solver is busy
     - The sweep end waits until the solver is idle. No hop starts, hop_idx
       holds and no sums are taken meanwhile.
   * - Hop-end read-modify-write against the solver on one accumulator
     - They address different banks. The order is free and both complete.
   * - Ring access while the converter domains are in reset
     - ERR_RESET for every address other than ID and RSTAT, unmapped ones
       included, and a write is discarded. A read of ID or RSTAT answers OK.
       The node keeps forwarding frames for other positions.
   * - Ring access while the ring domain is in reset
     - The words are dropped and ring_out carries idle words.
   * - Ring access while clock gates are closed
     - Reads answer from the ring registers or the status copy, which is
       current. A configuration write opens every gate until its transfer
       ends and for 8 clk_smp cycles after.
   * - CAL_EN falls during a sweep
     - The sweep stops and its partial sums are dropped. A sweep that has
       ended and waits for the solver is dropped with its sums. A running
       solve completes, clears its bank and writes the error table, but the
       update is skipped and SWEEPS does not count, even if CAL_EN is 1 again
       when the fit ends, unless the stop reaches the engine while the update
       writes the phases, in the last 16 clk_q cycles of the solve
       (specification, section 3.6), where the update completes and counts.
       The manual load follows, and its tap set starts after any tap set in
       progress.
   * - CAL_EN rises
     - The start waits until a running solve and tap set end. The engine then
       clears both banks of every accumulator and starts at hop 0, bank 0.
       The integrators continue from their current values.
   * - HOP_COUNT lowered below the current hop + 1
     - The sweep ends at the end of the current hop. The solve uses the new
       count and clears all 64 words of its bank.
   * - HOP_COUNT, HOP_BASE or HOP_STEP written after a sweep has ended
     - The solve of that sweep fits with the values taken on the edge that
       ended it, while it waits for the solver and while it runs. The new
       values apply to the sweeps that follow.
   * - Configuration write during a transfer
     - The ring register changes at once, but the engine captures the bundle
       loaded when the transfer started. One more transfer follows, for any
       number of writes during the transfer. CFG_BUSY stays 1 until the last
       transfer ends.
   * - Converter reset during a transfer
     - The engine drops its acknowledge. If the ring has already taken it, the
       ring ends the handshake during the reset. Otherwise the ring completes
       the handshake when the converter domains leave reset, and the engine
       captures the same bundle on its first clk_q edge. Either way the ring
       then sends every register again.
   * - Clip in the word at which a clear takes effect
     - The clip is kept. The clear removes the clips of words before word W
       (section 5.1), and CLIP holds the clips of W and later words.
   * - Several clear requests before one transfer
     - One clear, carried by the first transfer that starts after the
       first request. A request made during a running transfer, or in the
       ring_clk cycle in which a transfer starts, is carried by the transfer
       that follows.
   * - Clear requested while the converter domains are in reset
     - ERR_RESET, and the write is discarded, so no clear is requested. The
       reset has cleared the flags.
   * - Converter reset during a transfer that carries a clear
     - The reset clears the flags. If the request is still high when the
       converter domains leave reset, the engine captures the same bundle on
       its first clk_q edge to complete the handshake, so the clear takes
       effect once more, before the first accepted word reaches the flags.
       Either way no clip of an accepted word is lost.
   * - Ring reset during a transfer that carries a clear
     - The clear takes effect if the engine captured the bundle before the
       request fell, and is dropped otherwise. The flags are not changed by
       the ring reset.
   * - Ring reset during a transfer
     - The ring drops its request, and the engine drops its acknowledge.
       Whatever the engine had captured stays in force until the ring, after
       its reset, sends its reset values.
