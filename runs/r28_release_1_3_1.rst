==================================================================
Run 28: release 1.3.1, the fit's wrap of u, and its release run
==================================================================

Release 1.3.1 keeps release 1.3's two layouts. It corrects three statements
of the specification and the interface specification and makes the
reference model's fit wrap u to 16 bits, as the engine does. This run holds
the checks of the model and testbench change, made in the working copy
with the sign-off command version 1.6d, and the release run from a fresh
clone of commit c3ab9a7.

1. The fit's wrap of u
======================

The solver forms u = a + ((s * DT16) >>> 16) in 16 bits (cal_solver.sv,
u_angle), in release 1.0's locked RTL as in ECO 2's copy, so u wraps like
a. The model added the add-back without a wrap. eco/eco2/05 makes the
model's fit wrap u (option fit_wrap; CALMODEL_ABLATE=fit_wrap gives the old
fit) and adds the vector case solve_wrap: the sweep of solve_sweep with
phase 1 one sample late and DT_SET 1 at 25000. scripts/fit_wrap_report.py
gives its figures and the DT reads under four fits::

   solve_wrap: a_1 [31686, 31672, 31671], add-back_1 [2458, 2458, 2458]
   wrap,tau16    tau_1  -32768  DT0..7 036a f342 03d9 008e 0123 02dd feba 022e
   wrap,tau24    tau_1  -69781  DT0..7 0c74 b401 0ce2 0997 0a2d 0be6 07c3 0b38
   nowrap,tau16  tau_1   32767  DT0..7 f36a 6342 f3d9 f08e f123 f2dd eeba f22e
   nowrap,tau24  tau_1   75854  DT0..7 e8e6 7fff e954 e609 e69f e858 e435 e7aa

a_1 lies 1082 to 1097 under half a turn and the add-back carries u_1 over
it at each of the three hops. eco/eco2/06 adds the case to the vectors run,
which reads SWEEPS, DG and DT bit for bit and checks the output words
filtered with the taps built from them.

.. table:: Runs of the change, working copy

   ===============================================  ==========================================================
   Command                                          Outcome
   ===============================================  ==========================================================
   make eco2-model-test                             56 model tests pass (2 new), vectors current,
                                                    testbench constants current
   CALMODEL_ABLATE=fit_wrap, the 56 model tests     test_fit_wraps_u_like_the_angle and
                                                    test_cases_match_package fail, as they must;
                                                    gen_cases.py --check names solve_wrap.reg.hex stale
   make eco2-function (1.0 GHz configuration)       lock, design, bench 17 of 17, coverage 97.2% / 96.0%
                                                    (1173 of 1207 lines, 474 of 494 branches), mutants
                                                    27 of 30 and 18 of 20: as in run 24
   make f1250-eco2-function                         the same figures at 800 ps
   make eco2-fit-wrap-bad                           vectors from the model without the wrap: the run's
                                                    first failure is solve_wrap's DT reads, and the
                                                    RTL's DT reads equal wrap,tau16
   make eco2-before                                 on release 1.1's RTL converge, hopcount, ring and
                                                    vectors fail, the eight others pass; vectors fails
                                                    on solve_wrap, whose DT reads equal wrap,tau24
   fit_wrap_report.py --expect nowrap,tau24 on      exits 1 and names all eight reads, so the log
   that log (bad input)                             comparison is seen to fail
   ===============================================  ==========================================================

Release 1.1 keeps tau to 24 bits (the fault that ECO 2 mends as fault 3),
and its reads equal the model's fit with the wrap and a 24-bit tau, so
release 1.1's RTL wraps u as well. Release 1.0's was read, not run.

The solver's comment on a stop (eco/eco2/01) now says that the writes of an
update, once begun, complete and count. It keeps its two lines; synthesis
of both ECO 2 netlists from the changed sources gave files equal byte for
byte to release 1.3's.

2. Documents
============

The specification, section 3.6, gives u_ph a 16-bit wrap like a_ph, and
section 1.5 says what the wrap means for u_ph. Section 3.5 says that
hop_idx takes the next index on the clk_q edge after the read-modify-write,
whose vdelta is the first that the next hop counts; this was taken from
cal_hop_seq.sv (SEQ_WRITE sets hop_idx on the edge that leaves it) and
cal_engine.sv (vdelta = vcnt_q - vcnt_last, registered, so the sequencer
adds on edge k + 1 the vdelta formed on edge k), not from a new simulation.
Section 3.6 and the interface specification, section 7, say that a stop
that reaches the engine while the update writes completes the update and
counts SWEEPS (cal_solver.sv, S_UPD_WRITE reads no CAL_EN). The integration
notes and the README say the same.

3. CI
=====

.ci/run from fresh clones with an empty HOME: at 4b6ed39 it failed once in
the mutant check of alkalurops_cal_eco2, whose bench did not start
("prlimit: failed to execute ... test=workload.sh: Text file busy", inside
the sign-off command's mutant folder); the same check passed in the working
copy and at c3ab9a7. At c3ab9a7 CI passed in 540 s.

4. Release run
==============

``make -j2 signoff`` was run once, in one command, from a fresh clone of
commit c3ab9a7 with an empty build folder. It built releases 1.0, 1.1 and
the F1250 grade to their routed databases, ran ECO 2 on 1.1's and on the
grade's, signed off both ECO 2 layouts at the release bars, ran the own
checks on their layouts and parasitics, and built and checked both hand-off
folders. It ended without error after 2,845 seconds (47 minutes) on 15
cores, and its whole log was read.

::

   SIGNOFF PASS alkalurops_cal_f1250_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkalurops_cal_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each was run with --release. Lock passed 3 of 3 items at 1.0 GHz and 2 of
2 on the grade, record 21 of 21 in each against runs/signoff.csv, drc 3 of
3 with no judged marker in the default draw, lvs 7 of 7. Setup +45.1 and
+16.9 ps, hold +8.9 and +4.1 ps, coverage 97.2% of lines and 96.0% of
branches, mutants 27 of 30 and 18 of 20: the figures of run 26.

.. table:: Layouts of run 28

   ===============  ===========  ===========  ===============================
   Layout           DEF          Netlist      Equal to
   ===============  ===========  ===========  ===============================
   1.0              facd29c9...  007a32bc...  runs 08, 09, 12, 19, 23 and 26
   1.1 (ECO 1)      7ace8af3...  f7e78c89...  runs 11, 12, 19, 23 and 26
   F1250 (1.2)      28fb77ed...  6e0e5224...  runs 18, 19, 23 and 26
   1.3, 1.0 GHz     3f9fea91...  c9e9ebcf...  runs 24 and 26
   1.3, F1250       c34a2da1...  8b4fd804...  runs 24 and 26
   ===============  ===========  ===========  ===============================

Every own check and hand-off check passed with run 26's figures: four-state
runs on the RTL with no unknown, 8 scan chains of 9,946 flops with none
broken, insertion 340.2 and 311.5 ps at SS, skew within a domain 55.8 and
37.6 ps, figure 1 48.5 and 50.6 ps, hop_clk 1930.8 / 1930.0 and 1531.7 /
1530.8 ps, idle to full-load power 10.31% / 4.93% and 8.90% / 4.55% (SS /
TT), SLVT share 2.5% and 1.3%, clock reports with 0 failed checks, and the
abstracts equal to 1.1's and to 1.3's at 1.0 GHz in outline, 162 pins and
obstructions. DRC beyond the default draw of 50 windows was not run here.
