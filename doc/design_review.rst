=============================
Alkalurops-CAL design review
=============================

The architecture plan was reviewed by reading, against the requirements,
before design work began. Each finding was worked as a concrete case through
the plan and is listed with its failing case. The findings fall into
ordinary operation (O1 to O5), limits, errors and mode changes (L1 to L5),
and budgets (B1 to B5). A second review of the plan, also by reading, found
five more cases (R1 to R5). Every finding was accepted and fixed in the
Alkalurops-CAL specification, and no requirement was eased.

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


2. Other runs
=============

The runs workload (throughput and the activity for power), latency (loop
latency at the ports) and shift (tst_clk through every gate in shift mode)
cover requirements rather than findings. Results of every run are recorded in
runs/.
