=============================
Alkalurops-CAL design review
=============================

The architecture plan was reviewed by reading, against the requirements,
before design work began. Each finding was worked as a concrete case through
the plan and is listed with its failing case. The findings fall into
ordinary operation (O1 to O5), limits, errors and mode changes (L1 to L5),
and budgets (B1 to B5). A second review of the plan, also by reading, found
five more cases (R1 to R5). Every finding was accepted and fixed in the
Alkalurops-CAL specification, and no requirement was eased. A reading of the
first full sign-off pass (run 06) found five more (F1 to F5), the bit-exact
testbench found one (F6), and the clock plan that F1 changed was reviewed
again before it was built (C1 to C6). The clip flags that release 1.1 adds
were reviewed in the same way before they were built (E1 to E7), and so was
the speed grade F1250 (G1 to G7).

Severity is high where the fault gives wrong data, a hang or a missed limit
in normal use, and medium where it gives a wrong result that later sweeps
recover or a size that misses its target. The testbench runs are named by
their run names, and the model tests are in model/test_model.py.


1. Findings
===========

The findings, their fixes and the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The timing fit regressed angle error on pilot frequency, but the
       truncated differentiator responds with S(w), far from w in the pilot
       band. At a loop gain of 1/2 the correction grew to 18.6 times the true
       error within four solves and the taps saturated.
     - high
     - The fit accounts for S(w) at every hop, computed from the hop plan and
       NTAPS. The pilot band is specified. The final form is the add-back fit
       of R2.
     - converge, model fit test
   * - O2
     - A solve that ends after a burst commits taps into a stopped clk_smp
       tree. The engine counts them as applied, and the next solve integrates
       the same step twice.
     - high
     - The commit is a level request held until acknowledged, and a pending
       commit holds the clk_smp gate open.
     - vectors (tap commit inside a long gap), idle
   * - O3
     - With the phase-group bit and the input register behind the gated tree,
       an idle gap of 21 cycles swaps the phase labels and the first valid
       word after a gap is lost.
     - high
     - Input register, valid and phase-group bit sit on the always-on branch.
       The datapath gate opens from the registered valid.
     - vectors (gaps of one, odd and long length)
   * - O4
     - A mean of wrapped angles with a common phase of 179.5 degrees and
       offsets of 1.4 degrees gives 44.5 degrees, errors of about 134 degrees
       and a fitted slope with the wrong sign.
     - high
     - Errors are taken relative to the sum of the eight phasors, in binary
       angles that wrap.
     - converge (common phase near 180 degrees), model error test
   * - O5
     - A ring read in idle waits forever, because every tree is gated and no
       always-on flop sees the request.
     - high
     - The ring request is synchronized into the always-on domain and holds
       the gates open until the transfer ends. Reads answer from the status
       copy, which the engine keeps current before its gate closes.
     - idle (ring read and write with every gate closed)
   * - L1
     - Synchronous resets never reach flops behind a closed gate, so
       chz_valid and hop_idx stay unknown through a reset at power-up with
       adc_valid low.
     - high
     - Every gate is held open in reset, the divided ones on their division
       phase. The phase runs free through the reset and is cleared once when
       the synchronizer releases, and each domain sees at least five of its
       edges in reset after the clear.
     - reset_conv, reset_ring, four-state simulation after reset
   * - L2
     - Toggle handshakes break when one side resets. After an odd number of
       writes a ring reset loads defaults mid-sweep, and a converter reset
       replays a stale update.
     - high
     - Configuration moves by a four-phase request and acknowledge, and the
       ring sends every register again when either reset ends.
     - reset_conv, reset_ring (after odd and even numbers of writes, with an
       access in the first cycle after release)
   * - L3
     - As O3. Taking the gate enable straight from adc_valid instead would put
       a root gate on a port path about 250 ps ahead of the register mean.
     - high
     - As O3. No root gate takes a port directly.
     - vectors, timing (port registers)
   * - L4
     - Accumulator banks are not cleared, so each solve measures the mean
       error since reset and the integrator counts it again.
     - high
     - The solver clears each word behind its read, and both banks are cleared
       at every start of calibration.
     - converge, reset_conv (converter reset mid-sweep, then convergence)
   * - L5
     - With MU at 0 or 1 the estimate loop diverges, because an update reaches
       the subtraction about five updates later, and unsaturated estimates
       wrap to full-scale output errors.
     - high
     - MU clamps to 3..12, the reset value 6 lies inside, and the estimates
       saturate.
     - mu_min (smallest MU, full-scale pilot), ring (clamp), latency
   * - B1
     - Ten macros in one north row leave 5.5 um channels on a 178 um die.
       Rows under 14 um beside a macro get no taps, and hold buffers for the
       macro inputs have no room.
     - high
     - Accumulators in two tiers of facing pairs, the error table in its own
       pair, channels of at least 14 um. The macros take their inputs from the
       engine on the rising clk_q edge. Their 50 ps hold is met by clocking
       them about 40 to 60 ps ahead of the engine registers and by hold
       repair.
     - CI floorplan check, placement, timing (hold at FF on macro pins)
   * - B2
     - Crossing skew adds up to 107 to 147 ps against 80 ps, from the divider
       flop and bypass mux, a loose split between tree means and the derate on
       unshared branches.
     - high
     - The 80 ps is split into 10 ps of mean offset, 20 ps per register from
       its tree mean and about 30 ps of derate. The divider offset is removed
       by construction. The divided clocks are gated root pulses, one gate each
       like the clk_smp tree, and the early branch gets delay cells.
     - skew and insertion-delay script on the routed design, timing
   * - B3
     - Always-on flops on clk_root clock 125 to 175 ps ahead of the gated
       leaves they feed, and the adc_valid port register fails the port
       register check.
     - high
     - The always-on branch has a gate of the same cell as the gated leaves
       and is balanced with them. Its enable comes from a register on clk_root
       held at 1, the only register on clk_root.
     - skew and insertion-delay script, timing (port registers)
   * - B4
     - Counting placement growth, NTAPS = 5 places about 62,000 cells, 24%
       over the 50,000 target.
     - medium
     - A placement growth line is part of the estimate, and NTAPS is set after
       the first synthesis and placement to the odd value nearest 50,000.
     - cell counts and the NTAPS decision in runs/
   * - B5
     - The block took the whole 3% IR-drop limit, which is shared with the SoC
       grid above it.
     - high
     - The block takes 1.5% from its M9 pins, and the SoC grid keeps 1.5%.
     - ir
   * - R1
     - Errors relative to the sum cannot see a common gain or timing. Angle
       noise of 0.01 rad biases every gain error by +5e-5, so the common gain
       falls by about 12% in 10,000 sweeps while short convergence tests pass.
     - high
     - The means of the eight dg_p and of the eight dt_p are subtracted after
       every update.
     - converge (sum of DG and of DT after every sweep), model long-run test
       of the common gain
   * - R2
     - A fit of angle error against s_h nulls the pilot but settles at
       dt_p = delta_p w / S(w). With NTAPS = 5 and pilots near 1.8 GHz that is
       2.3 times the true error, which doubles the error at 1 GHz.
     - high
     - The applied correction s_h dt_p is added back to each angle, and the
       sum is fitted against pilot frequency, so dt_p tracks the true timing
       error. Because S(w) <= 2w, the correction never worsens any frequency.
     - converge (DT against the true mismatch), model test with signal-band
       tones
   * - R3
     - Two copies on one ring cannot be told apart. The first copy claims
       every access, so the second cannot be reached, or both are written.
     - high
     - Addressing by position. A node claims a request whose count is 0 and
       otherwise decreases the count and passes it on. No pin is added.
     - ring (frames for other nodes pass with the count lowered by one, a
       count of 0 is claimed; the testbench has one instance, so two in
       series are not simulated)
   * - R4
     - After HOP_COUNT drops from 64 to 8 mid-sweep, the solver clears only
       eight words. Old sums in the other words later add to new ones and can
       read as a 180 degree timing error.
     - medium
     - The solver clears every word of the solved bank, whatever the hop
       count.
     - hopcount (64 to 8 and back, mid-sweep)
   * - R5
     - Beside a valid gap a sample's filter window takes a held word as its
       neighbour. At 500 MHz, amplitude 2000 and dt = 0.02 the error reaches
       80 codes on a sample marked valid.
     - high
     - Where the window of a sample reaches into a cycle without adc_valid,
       only the centre tap is applied.
     - vectors (values on both sides of a gap)
   * - R3 (cont.)
     - As R3, with the two copies in series.
     - high
     - As R3.
     - ring-pair (two instances on one ring: positions 0 and 1 reach only
       their own copy, position 2 passes both with the count lowered twice,
       two ring_clk cycles per node)


2. Findings on the first full pass
==================================

The first full sign-off pass (run 06) was read for what an SoC integration
team would meet. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - hop_clk left the block as a 0.5 ns pulse every 4 ns and stopped in
       idle. After a long SoC wire at SS the pulse can fall below the tone
       generator's minimum pulse width, and a clock that stops ties the tone
       generator to the block's idle state.
     - high
     - hop_clk is a divide-by-4 register on the always-on branch with a
       multiplexer for shift, high 2 ns and low 2 ns, rising with clk_q and
       free-running. hop_idx stays timed 1.8 ns against the pin.
     - every bench run (hop_idx changes only at a hop_clk rising edge),
       idle (hop_clk runs in idle), clock report at SS and FF (high and low
       time at the pin), slack (hop_idx at the pin)
   * - F2
     - The floorplan derived the outline from the synthesized area on every
       run, so any later netlist change moved the die that the SoC plans
       around.
     - medium
     - Die and core are fixed values in the floorplan settings. The floorplan
       stops above 60% starting utilization, and the floorplan check holds
       the DEF to the outline and reports the utilization against 54%.
     - floorplan check (CI and every layout run), die area goal
   * - F3
     - Two copies sit in series on one ring, but only one node was simulated.
     - high
     - A testbench with two instances on one ring.
     - ring-pair
   * - F4
     - The sign-off target had never run as one command from a clean
       checkout, so a missing dependency or an unnamed input would go
       unseen.
     - medium
     - The whole sign-off target runs from a fresh clone with an empty build
       folder, and what it exposed is fixed in the Makefile and the flow.
     - run 09, make signoff from a clean checkout (runs/r09_release.rst)
   * - F5
     - The DRC deck samples 50 of the die's 247 windows, so most of the die
       is not checked in one run.
     - medium
     - The drc check runs on the final GDS with four more window draws.
     - four more drc draws on the final GDS in run 09
   * - F6
     - Found by the bit-exact testbench. When the last estimate update or a
       tap build ends in idle, clk_q stops while a status snapshot is still
       in flight, so ring reads with every gate closed return stale EST,
       CSTAT and TAPSETS values (EST_I0 0x078A against 0x0799).
     - high
     - The engine keeps clk_q while a snapshot is in flight or differs from
       the live status, so the ring's copy is current when the gate closes.
     - vectors (register reads after each case with every gate closed),
       idle


3. Review of the changed clock plan
===================================

The clock plan as changed for F1 was reviewed by reading, against the
requirements, before it was built, and a small timing experiment settled the
hold figure. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With hop_div loading the inverted aon_ph[1], a phase clear at reset
       release from aon_ph = 2 gives a 1 ns low, a 1 ns high and a rising
       edge off the clk_q grid.
     - medium
     - hop_div loads q_mark or q_mark_d, where q_mark takes the decode of
       en_q (aon_ph = 3). Every rising edge lies on the clk_q grid, the high
       time stays 2 ns, and one low time lies between 1 and 4 ns.
     - reset_conv (hop_clk checked across the release), gate-level runs from
       random starts
   * - C2
     - In zero-delay simulation hop_clk, now from a register, rises after
       hop_idx changes in the same time step, so a tone generator model takes
       each index one cycle early.
     - low
     - Stated in the interface specification and the integration notes. An
       index lasts a whole hop, and a simulation check must not count cycles
       from a hop_clk edge to an index change.
     - documents only
   * - C3
     - The hop_clk pin now lags the clk_q tree by a register, an inverter and
       a multiplexer, and the two branches share only the root. hop_idx hold
       at the pin failed by 50 to 85 ps in the experiment.
     - high
     - The plan budgets 100 to 130 ps of delay cells on the six hop_idx
       paths, added by hold repair, and the divider stands beside the pin.
     - slack (output hold of hop_idx at SS, TT and FF)
   * - C4
     - The layout flow loads both corners in one session, and a divided clock
       then takes the slow latency at the fast corner, so the flow repairs
       hop_idx hold that sign-off does not see.
     - low
     - Accepted. The extra delay costs setup margin only, about 1.9 ns of
       which remains. Sign-off judges each corner alone.
     - slack (setup of hop_idx)
   * - C5
     - The Liberty model and the SoC constraints described hop_clk as a
       combinational copy of clk_smp through an inner pin that the abstract
       lacks.
     - medium
     - The functional constraints define hop_clk on the port, from clk_smp
       with edges 1, 5 and 9. The integration notes give the SoC's
       definition and the window of hop_idx.
     - views check (hop_idx arc against hop_clk in every corner)
   * - C6
     - The plan named neither the registers nor the unit ports, and said that
       every flop shifts on tst_clk in a chain.
     - low
     - q_mark, q_mark_d, hop_div and u_hop_mux are named in cal_clocks, which
       takes aon_ph and gives hop_clk. They are clocked by tst_clk in shift
       but stay out of the chains.
     - scan shift through all eight chains


4. Review of the clip flags
===========================

The clip flags of release 1.1 (CLIP, CLIP_CLR and the clear) were reviewed
by reading, against the requirements, the specification and the interface
specification, before the RTL was built. The cases worked were a clip in
each lane and phase, both clamp points under SUB_EN, an invalid cycle, the
clear against a clip in the same word, the word before and the word after,
several clear requests, each reset alone during traffic and during a
transfer that carries a clear, the snapshot while clk_q is gated, the read
bound, the new crossings, the new cells in the filter region, the two-copy
ring and shift mode. The findings are listed below. The clear timing, the
register count, the idle snapshot and the read bound were found correct.
E8 and E9 were found after release 1.1, while the clip cases testbench was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The engine holds a status bundle loaded just before a ring reset
       while the ring is in reset. The ring's request synchronizer has no
       reset, so the ring takes that old bundle first, and the first read
       of CLIP after the ring reset returns flags that have since changed or
       been cleared.
     - medium
     - After its reset the ring acknowledges the first status request
       without taking it (one flop). The interface specification states the
       outcome, and that release 1.0 behaves as the case shows.
     - clip (ring reset in mid-traffic with a clip during the reset, first
       answered read), and an RTL variant without the flop fails it
   * - E2
     - A write of 1 to CLIP_CLR in the ring_clk cycle that starts a
       transfer sets and clears the request bit on one edge, and the plan
       did not say which wins. If the start wins, the clear is lost.
     - medium
     - The write wins, as it does for cfg_dirty, so the following transfer
       carries the clear. Stated in the specification, section 2.4.
     - clip cases, write_on_start (the write is timed from read-only
       probes of RTL names, so the case runs on the RTL only). RTL variants
       in which the start wins, or in which the starting transfer takes the
       request, fail it
   * - E3
     - The clear was tied to the first word that leaves with the captured
       SUB_EN. In idle no word leaves, so the clear had no defined time,
       and software had no port event to time a read after it.
     - medium
     - The clear acts on the third clk_smp edge after the capture, with or
       without valid words. A read 32 ring_clk cycles after RSTAT shows
       CFG_BUSY = 0 shows the clear.
     - clip (word W found at the ports in six trials, clear in mid-traffic),
       clip cases, read_bound (a read 32 ring_clk cycles after the header of
       the RSTAT read that shows CFG_BUSY = 0, with every gate closed and in
       traffic). A variant whose clear waits for a valid word fails it
   * - E4
     - The plan added flops without saying whether they shift, and either
       reading breaks a check or the requirement that every flop shifts.
     - medium
     - The new flops are scan flops, stitched by the ECO into the nearest
       chain. The specification gives the count.
     - scan shift through all eight chains on 1.1's layout
   * - E5
     - The row for a converter reset during a transfer that carries a
       clear described a loss of clips that cannot occur, and the
       specification said that no side replays a transfer.
     - low
     - The row says that the reset clears the flags and that no clip of an
       accepted word is lost, and the reset section says that the engine
       captures the unchanged bundle once more if the request is still high
       when the converter domains leave reset.
     - clip cases, conv_reset (16 reset times around the transfer). The
       ports bound the repeated clear only to before the first clip the
       testbench can place, 32 to 62 words after the first accepted word, so
       a variant that does not clear again passes it
   * - E6
     - In manual mode a clear request starts a transfer, which builds a tap
       set and counts TAPSETS, and the interface specification did not say so.
     - low
     - Stated in the interface specification, section 5.1.
     - documents only
   * - E7
     - The transfer section said that every copy equals what a ring read
       returns, but CLIP_CLR reads 0 while its bundle bit can be 1.
     - low
     - The sentence is limited to the RW registers.
     - documents only
   * - E8
     - After rst_n ends, the converter domains run on the reset values
       (SUB_EN = 1) until the transfer that follows is captured, 31 clk_smp
       cycles in one probe. A word accepted then can leave with SUB_EN = 1
       while CTRL holds 0, and its residual clips count. The transfer section
       said that the copies always equal what a ring read returns.
     - low
     - The interface specification, section 6, gives the window. Release
       1.0 behaves the same way.
     - RTL reading and a probe in the clip cases testbench, not checked at
       the ports
   * - E9
     - The specification did not say whether a write of 0 to CLIP_CLR
       cancels a pending request. The RTL keeps it.
     - low
     - Stated in the interface specification, section 5.1.
     - clip cases, zero_write (six trials in traffic, in which a write of 1
       and then a write of 0 to CLIP_CLR reach the ring while the transfer
       before the one that carries them runs. The clear acts at word W, and
       a later clip is kept through a later write of 0). The request
       is held pending by timing alone, since the write of 0 arrives three
       ring_clk cycles after that transfer starts. An RTL variant in which
       a write of 0 cancels the request fails the case in its first trial
       (CLIP reads ff, 00 expected), and several_clears passes on it


5. Review of speed grade F1250
==============================

The F1250 section of the specification was reviewed by reading, against the
requirements and the grade's targets, before the grade's layout was built.
The cases worked were the loop latency with and without a new stage, the
seven-cycle latency, each crossing and each ring bound at the new periods,
hold at FF with SLVT cells, the idle ratio with the planned SLVT share, and
the hop_clk duty and hop_idx window at 3.2 ns. The loop, the latency, the
ring bounds, hold, the idle ratio's limit, the hop_clk figures of run 17, the
clock tree figures and the IR drop scaled from release 1.1 (1.16% against
1.5%) were found correct. The findings are listed below. None of them
changes the grade's RTL, constraints or layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The fallback RTL changes missed the worst path. Moving the filter's
       upper partial products into E4 loads u_fir.part_low to product,
       +19.1 ps in run 17, with a multiply, so it fails by hundreds of ps,
       and neither fallback touches the worst path, u_sub.q_low to q_sin
       (E5, +18.0 ps).
     - medium
     - The fallbacks defer the additions that join the partial products
       into the sums that follow (tone into E6, filter into the E5 tap sum),
       each after the following stage's slack is read. No fallback was
       needed (run 18).
     - documents; slack (run 18)
   * - G2
     - The crossing budget of 776 ps holds only into clk_smp. A crossing
       into clk_h or clk_q takes that clock's uncertainty (752 and 704 ps),
       and the clk_q group's worst path in run 17 is such a crossing.
     - low
     - The budget is given per capture clock, and the clk_q row names the
       crossing.
     - documents; slack
   * - G3
     - The hop_idx budget was given as 1.4 ns, less the pin's lag. With
       uncertainty it is 1304 ps, and the lag of the hop_clk pin adds to it,
       since the output delay counts from the pin.
     - low
     - Stated as 1304 ps plus the pin's lag behind the clk_q tree.
     - documents; slack (hop_clk group)
   * - G4
     - The leakage argument called the SLVT cells the larger drivers, while
       the kit's tables give 6.3 to 6.4 times for every cell, so they were
       smaller ones, and the ratio at the 32% limit was understated (12.7%
       for such cells, 14.6% for average ones, not 12%).
     - low
     - Restated. The recovery keeps the share near 1%, far from either bound.
     - power ratio (run 18)
   * - G5
     - The clock figures of the interface were not carried to the grade:
       hop_clk high 1.6 ns and one low time of 0.8 to 3.2 ns after the phase
       clear, clk_h and clk_q high 0.4 ns. The grade's constraints said that
       clk_h and clk_q are high for one clk_smp period; they are high for
       half of it.
     - low
     - The grade's figures are listed in the specification, section 11.7,
       and the constraint comment is corrected.
     - clock report (hop_clk high and low at SS and FF)
   * - G6
     - Section 5.3 gave one ring bound of 1.0 ns and no reasons, while the
       constraints use 1.0 and 4.0 ns at release 1.1 and 0.8 and 3.2 ns at
       the grade, with their reasons in comments only.
     - low
     - Section 5.3 gives both bounds and their reasons; section 11.3 gives
       the grade's.
     - documents; slack (path delay group)
   * - G7
     - Run 17 and the recovery trial, on which the section rests, had no
       record.
     - low
     - Recorded as run 17 in the run table, with the trial of the recovery.
     - runs/r17_f1250_trial.rst


6. Other runs
=============

In the testbench of release 1.1 the runs latency and mu_min are one run,
loop, which makes room for the run clip within the limit of twelve runs.

The runs workload (throughput and the activity for power), latency (loop
latency at the ports) and shift (tst_clk through every gate in shift mode)
cover requirements rather than findings. Results of every run are recorded in
runs/.
