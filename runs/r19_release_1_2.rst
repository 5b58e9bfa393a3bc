======================================================================
Run 19: release 1.2, releases 1.0, 1.1 and F1250 from a clean checkout
======================================================================

``make -j2 signoff`` was run once, in one command, from a fresh clone of
commit 9158c7a with an empty build folder. It synthesized the released RTL,
laid out release 1.0 and signed it off at the release bars, applied ECO 1
and signed 1.1 off, built the F1250 grade from its own constraints and
settings through every stage of the flow and signed it off, and then ran
the own checks on 1.1's and the grade's layouts and built and checked both
hand-off folders. It went through without a stop and ended with exit status
0 after 7,105 seconds (118 minutes). The sign-off command's verdicts were::

   SIGNOFF PASS alkalurops_cal: 29 passed
   SIGNOFF PASS alkalurops_cal_f1250: 29 passed
   SIGNOFF PASS alkalurops_cal_eco1: 30 passed

each with --release and the record check against runs/signoff.csv, which
runs 08, 10 and 18 wrote.

Byte identity
=============

The SHA-256 sums of the routed DEF and the netlist of each layout were
compared with those of the released runs:

.. table:: Layouts of run 19

   ============  ======================  ======================  ===================
   Layout        DEF                     Netlist                 Equal to
   ============  ======================  ======================  ===================
   1.0           facd29c9...             007a32bc...             runs 08, 09 and 12
   1.1 (ECO 1)   7ace8af3...             f7e78c89...             runs 11 and 12
   F1250         28fb77ed...             6e0e5224...             run 18
   ============  ======================  ======================  ===================

The GDS files differ from build to build in their time stamps, and are not
claimed equal. Since the grade's DEF and netlist equal run 18's, the
grade's sign-off figures are those of run 18 (runs/r18_f1250_layout.rst),
and the README's table gives them.

What was read
=============

The run's log was on the build machine, which was replaced before the own
checks' and hand-off parts of the log had been read for this record. What
stands here was read from it before: the exit status, the time, the three
verdicts and the sums above. Every own check and hand-off check is a make
target that fails on a failed check, so exit status 0 means that they all
passed; their figures were not copied from this run. On the replacement
machine, ``make f1250-layout`` from commit 7d856bc, which changes only the
README after 9158c7a, rebuilt the grade's DEF and netlist with the same
sums, 28fb77ed... and 6e0e5224..., and run 20's DRC draws ran on that
build.

CI from a fresh clone of commit 7d856bc, with an empty HOME, passed in
331 seconds, on cores shared with one DRC draw.

Run 23 (runs/r23_release_1_2_rerun.rst) repeated this run from a fresh
clone of the same commit on the replacement machine and read its whole log,
own checks and hand-off included.
