===========================================================
Run 22: the grade's small testbenches at 1.0 ns and 800 ps
===========================================================

The four-state, two-node ring and clip clear case testbenches drive clk_smp
at 1.0 ns and take no period, so until this run they ran the grade's
sources at 1.0 ns only. The patches in f1250/bench change that one line in
each (``always #0.4`` and ``SMP_HALF = 0.4``) and nothing else; make applies
them to a copy of the grade's sources, build/f1250/bench800, so that the
grade's sources, its layout and the locked testbenches stay as they are.
``make f1250-layout`` after the change rebuilt nothing, and the grade's DEF
and netlist kept their sums (28fb77ed... and 6e0e5224...).

A fault in the make rules was found on the way. The file lists of the
two-node ring and clip case benches (tb/ring_pair.f and tb/clip_cases.f,
which ECO 1's patches write) name ECO 1's copy, build/eco1/src, by path.
The grade's copy kept those paths, so ``make f1250-ring-pair`` and ``make
f1250-clip-cases`` ran ECO 1's copy of the sources, not the grade's. The
grade has no patch of its own and the two copies are equal file for file,
so what those runs showed holds for the grade; but a grade patch would not
have reached them. The grade's copy now has its lists rewritten to its own
folder, and make stops if a list still names ECO 1's copy (seen to fail on
ECO 1's own list).

Commands and results
====================

``make f1250-four-state f1250-ring-pair f1250-clip-cases`` ran at the
commit that adds the patches, exit status 0:

.. table:: Run 22

   ========================  ==================================  ===================================
   Testbench                 1.0 ns, grade's sources             800 ps, build/f1250/bench800
   ========================  ==================================  ===================================
   four-state (RTL)          own-checks-f1250, unchanged         0 unknown in 4 runs, 8,000 checks
                                                                 each
   two-node ring             pass, 66 single frames, done at     pass, 65 single frames, done at
                             14,815 ns                           14,535 ns
   clip clear cases          6 of 6 pass (6, 20, 16, 12, 6 and   6 of 6 pass, same trial counts
                             6 trials)
   ========================  ==================================  ===================================

In both ring runs, node 0's ring output followed its input by 2 ring_clk
cycles and node 1's by 4. The clip cases are several_clears, ring_reset,
conv_reset, read_bound, write_on_start and zero_write; at 800 ps each
still met its bounds, zero_write's timing-only hold of the pending request
among them.

CI runs the three targets.

The four-state run on the routed netlist
========================================

The own four-state check runs the RTL, as the requirements ask. In this run
it was also made by hand on the grade's routed netlist, from all-X with the
kit's cell models and zero delay (scripts/four_state.sh with
``FOUR_STATE_NETLIST=build/f1250/pnr/final.v`` and the netlist flags of the
simulator's make include in tools/), at 800 ps
(bench800) and at 1.0 ns (the grade's sources). Both fail:

.. table:: Four-state runs on the grade's routed netlist

   ==========  ====================  ==============================
   clk_smp     Unknown samples       Last unknown after rst_n rises
   ==========  ====================  ==============================
   800 ps      61 in each of 4 runs  49.4 ns
   1.0 ns      37 in each of 4 runs  49.5 ns
   ==========  ====================  ==============================

Every reported sample is scan_out (the bench prints the first ten of a
run). A scratch copy of the 800 ps bench that leaves scan_out out of its
checks, run on the same netlist (seed 1, random valid), found no unknown
chz_valid, hop_clk, hop_idx or ring_out sample after reset. In the RTL,
scan_out is tied low; in the netlist each scan_out bit is the last flop of
a chain, a datapath register with no reset, which holds X in simulation
until data reaches it, about 50 ns after the release. In hardware each flop
holds a 0 or a 1. The SoC reads scan_out only in shift mode, but its own
gate-level simulation from X sees scan_out unknown in func mode for that
time.

Release 1.0's routed netlist (SHA-256 007a32bc..., built by run 23) was run
the same way at 1.0 ns on 1.0's sources: 295 unknown samples in each of 4
runs, the last 178.5 ns after the release, and the first ten of the run
with seed 1 are all scan_out. Release 1.1's netlist was not run.

The weakness is listed in the README. The design is not changed for it,
and the netlist four-state run is not made a check, since it fails as
above.
