=================================
Alkalurops-CAL integration notes
=================================

Alkalurops-CAL is hardened once and placed twice on the SoC, one copy beside
each converter. The copies are identical down to the GDS, and nothing in a
copy tells it which converter it serves. These notes give what the SoC must
provide. Ports, registers and the ring protocol are specified in the
Alkalurops-CAL interface specification.


1. Register ring
================

Both copies sit on the one register ring of the SoC and are addressed by
their position on it. The first node after the ring master is position 0.
A request carries a node count, which each node decreases by one as it passes
the request on, and the node that sees a count of 0 claims the request. No
strap or address pin is needed. The SoC software must know the order of the
nodes on the ring, and each node adds two ring_clk cycles of latency. ring_clk
runs at 100 MHz and is asynchronous to the converter clocks. ring_in and
ring_out have 4.5 ns budgets.

Release 1.1 adds the clip flags CLIP (0x24) and the clear request CLIP_CLR
(0x0A), specified in the interface specification, section 5.1. Software that
clears the flags and then wants to see the result writes 1 to CLIP_CLR, reads
RSTAT until CFG_BUSY is 0, and reads CLIP 32 ring_clk cycles or more after
that answer. A flag that reads 1 after the clear belongs to a word that was
saturated after the clear took effect. In release 1.0 both addresses answer
ERR_ADDR, so software can tell the releases apart by the status of a read of
CLIP. The ports, pins, outline and timing views of the two releases are the
same.

Release 1.3 keeps the register map and the views of release 1.1 and adds a
shift-mode Liberty model per corner (section 6). Software may write
HOP_COUNT, HOP_BASE, HOP_STEP and LOOP_SHIFT at any time: a solve fits with
the plan of the sweep that it solves and takes one LOOP_SHIFT for its whole
update, and a stop of CAL_EN during a solve skips that solve's update unless
the update has begun to write the phases (interface specification, sections
6 and 7). The hop plan must keep every hop at least 2^(11-MU) increments
from 28672 (1.75 GHz) for the convergence promise to hold (specification,
sections 1.7 and 1.9).

Release 1.3.1 delivers the views of release 1.3 unchanged. It corrects three
statements of the specification and the interface specification: the fit's
u_ph wraps to 16 bits like a_ph (specification, section 3.6), hop_idx takes
the next index on the clk_q edge after the read-modify-write (section 3.5),
and a stop of CAL_EN that reaches the engine while the update writes the
phases lets the update complete and count (interface specification,
section 7). Release 1.3's RTL behaves so, and the reference model's fit now
wraps u_ph as well.

Release 1.3.2 delivers the views of release 1.3 unchanged. It states both
outcomes of a converter reset that cuts a configuration transfer
(specification, section 6; interface specification, section 7). If a
ring_clk edge has taken the engine's acknowledge before the reset drops it,
the ring ends the handshake during the reset, and the converter domains run
on the reset values until the capture of the transfer that the ring starts
when it sees them leave reset. Otherwise the engine captures the same bundle
on its first clk_q edge after the release. Either way the ring then sends
every register again, and no clip of an accepted word is lost.


2. Supply and IR drop
=====================

The block has its supply pins on M9 straps, and the SoC joins them with its
grid. The 3% static IR-drop limit per rail is shared between the levels.
The block takes 1.5% from its M9 pins down, and the SoC grid must keep its
drop to the M9 pins of each copy within the other 1.5%. The block uses M1 to
M7 for signals and M8 and M9 only for its grid.


3. Clocks
=========

clk_smp comes from the data clock pin of the converter at 1.0 GHz. Its
insertion delay inside the block is at most 350 ps to clk_smp sinks and
420 ps to the divided clk_h and clk_q sinks, which matches the timing model of
the converter. The block makes clk_h and clk_q itself by passing every second
and every fourth clk_smp pulse through clock gates.

The block forwards hop_clk to the tone generator, a free-running 250 MHz
clock with a 50% duty cycle whose rising edge is the clk_q rising edge. It
comes from a divide-by-4 register on the always-on branch, so it keeps
running while the block idles and through a converter reset. hop_idx is
timed 1.8 ns against hop_clk at its pin, and the tone generator takes hop_idx
on the rising edge of hop_clk. In the SoC constraints hop_clk is a generated
clock on the block's hop_clk pin, with the block's clk_smp pin as source and
edges 1, 5 and 9, traced through the block's timing model. The delivered SDC
defines it in that form on the port. Each copy's hop_clk phase follows its
own rst_n release, so the two copies' hop clocks need not be in phase.

tst_clk drives every flop in shift mode. tst_mode selects the mode and must be
held at 0 in functional operation. It must change only while clk_smp and
tst_clk are stopped, because the clock multiplexers, the one on hop_clk
included, can glitch when it changes. In the delivered SDC, mode func holds
tst_mode at 0 and mode shift at 1.


4. Reset sequencing
===================

rst_n resets the converter domains of a copy and ring_rst_n its ring domain.
Both are asserted asynchronously and released inside the block through
synchronizers, so the SoC needs no timing between them and the clocks. clk_smp
must run for the converter reset to take effect and to end. The converter
domains leave reset 27 or 28 clk_smp cycles after rst_n rises, and
RSTAT.CONV_READY then reads 1.

The resets may be released in either order. When either reset ends, the ring
node sends every register again, so the converter domains always run on what
a ring read returns. A ring reset alone returns the configuration to its reset
values, which stops calibration and returns the taps to identity. The SoC
should therefore reset the ring of a running converter only when that is
intended. Software waits for CONV_READY = 1 and CFG_BUSY = 0 before it relies
on a configuration, and sets CTRL.CAL_EN to start calibration.


5. Pins
=======

The pins are placed on three edges, in lane order. Converter data, adc_valid,
clk_smp and rst_n enter on the west edge, corrected data leaves on the east
edge, and the hop index, ring and test pins sit on the south edge. The north
edge has no pins. The pin counts are listed below.

=======  =====  ====================================================================
Edge     Pins   Ports
=======  =====  ====================================================================
west     51     clk_smp, rst_n, adc_data[47:0], adc_valid
east     49     chz_data[47:0], chz_valid
south    60     hop_clk, hop_idx[5:0], ring_clk, ring_rst_n, ring_in[15:0],
                ring_out[15:0], tst_clk, tst_mode, scan_en, scan_in[7:0], scan_out[7:0]
=======  =====  ====================================================================

Lane 0 is at the north end of both the west and the east edge, so the SoC can
route the converter and the channelizer without crossing lanes.


6. Hand-off views
=================

``make handoff`` builds the views that the SoC integration takes into one
folder, build/handoff, from the routed database. They are listed below.

=====================  ================================================================
View                   Content
=====================  ================================================================
GDS                    the routed layout with filler and decap cells, the memories as
                       empty cells
LEF                    abstract with pins, obstructions and the M9 supply straps, sized
                       to the die outline
Liberty, mode func     one timing model each for SS, TT and FF, each from its own timer
                       session (alkalurops_cal_SS.lib and so on)
Liberty, mode shift    one timing model each for SS, TT and FF, each from its own timer
                       session (alkalurops_cal_shift_SS.lib and so on)
netlist                the routed Verilog netlist
SPEF                   parasitics of the routed layout, one file per corner
SDC                    constraints for mode func and mode shift, with plain numbers
note                   the hand-off note, with the figures of the release run
MANIFEST               every file with its SHA-256 and the commit that built it
=====================  ================================================================

The kit gives the three memory types no layout, so the GDS holds them as
empty cells, and the SoC must place the memory vendor's layout in them. The
ASAP7 platform has no metal density-fill rules, so the GDS carries no metal
fill. The SPEF files of the three corners hold the same resistance and
capacitance, because the kit has one set of extraction rules.

Each Liberty model holds the arcs of one mode, written from the constraints
of that mode on the same parasitics. The models are listed below, where
CORNER stands for SS, TT or FF.

=====  ===========================  =================  ==================
Mode   Library, in file NAME.lib    tst_mode, scan_en  Clocks of the arcs
=====  ===========================  =================  ==================
func   alkalurops_cal_CORNER        0                  clk_smp, ring_clk
shift  alkalurops_cal_shift_CORNER  1                  tst_clk
=====  ===========================  =================  ==================

The shift models give setup and hold at scan_in, adc_data, adc_valid and
ring_in, and clock-to-output at scan_out, chz_data, chz_valid, hop_idx and
ring_out, all against tst_clk. In them hop_clk is tst_clk passed through the
block, with a delay arc and no clock edge of its own, so the top needs no
generated clock for it in that mode.

The library names differ, so that the models of both modes can stand in one
folder and one list of views. The cell is alkalurops_cal in every model, so
the top's netlist links to either. A top selects the mode by the model that
it reads: each mode and corner is timed in a session of its own, which reads
that mode's model of that corner and the top's constraints for that mode.
Those constraints must hold the block's tst_mode and scan_en at the values of
that mode, since the model is true only there and has no arcs of the other
mode. Two models of one cell must not be read into one session, because the
timer builds its timing graph from the first cell that it reads and takes
the arcs of a later one only where they match.

The functional models launch hop_idx from clk_smp and carry hop_clk as
clk_smp through the block's clock tree, because the model writer keeps
neither the divider nor the clk_q gate. The SoC constraints of mode func
must therefore state hop_clk on the instance pin and move the launch of
hop_idx to the clk_q edge, as below. The source must be the clock's own port
at the top, since a generated clock whose source is the model's clk_smp pin
stops the timer.

::

    create_generated_clock -name hop_clk -source [get_ports CLK_SMP_SOURCE] -edges {1 5 9} \
      [get_pins INST/hop_clk]
    set_multicycle_path -setup -start 4 -from [get_clocks clk_smp] \
      -through [get_pins {INST/hop_idx[*]}] -to [get_clocks hop_clk]
    set_multicycle_path -hold -start 3 -from [get_clocks clk_smp] \
      -through [get_pins {INST/hop_idx[*]}] -to [get_clocks hop_clk]

The delay arcs of the models carry no derate, while their setup and hold
arcs include the block's 5%. The SoC must apply its own 5% cell and net
derates to the instance and add none to its setup and hold times.
``make handoff`` times every model against the flat block's timing of the
same ports in the same mode, and writes model_check.rpt for mode func and
model_check_shift.rpt for mode shift. The views check (``make
check-handoff``) holds the folder to the layout and both reports to the same
tolerances, and the hand-off note gives the largest difference of each mode
and corner.
