==========================================================
Run 25: convergence of the loop on ECO 2's RTL and model
==========================================================

Section 1.9 of the specification at commit e9ecc2d promised that DG and DT
settle within 128 LSB at SETTLE and WINDOW of at least 2^(MU+4) and at least
2^(MU+7-LOOP_SHIFT) valid words. The convergence testbench
(tb/convergence_tb.sv, added by ECO 2's patch 04) runs ECO 2's RTL from
rst_n with a pilot of 1200 codes, gain and timing mismatches drawn within
0.02, no noise and full rate, reads all sixteen corrections after every
sweep and takes the worst distance to the settling value over the last 8
sweeps. On the plan 27717 + 1055 h at MU 3 the old condition failed at
LOOP_SHIFT 3, where 130 words meet both bounds and 4 of 16 draws missed.

.. table:: Plan 27717 + 1055 h, MU 3, 16 draws, worst DG/DT in LSB

   ===============  ==========  ============  ============  ======
   SETTLE = WINDOW  LOOP_SHIFT  Sweeps 25-32  Sweeps 41-48  Misses
   ===============  ==========  ============  ============  ======
   130              1           1100/179      1082/178      16
   130              2           409/126       346/92        4
   130              3           391/129       251/78        4
   256              1           145/33        144/32        10
   256              2           48/19         47/19         0
   256              3           46/56         21/16         0
   512              1           8/9           7/9           0
   512              2           6/9           5/9           0
   512              3           33/50         5/11          0
   ===============  ==========  ============  ============  ======

Misses count draws outside 128 LSB over sweeps 41 to 48. The old bounds
are met at 512 words at LOOP_SHIFT 1, at 256 at LOOP_SHIFT 2 and at 130 at
LOOP_SHIFT 3. An earlier table
of the same runs gave 1 LSB more in five cells (47/20 and 48/20 at 256
words and LOOP_SHIFT 2, 22/16, 6/9 and 6/11); the logs of both runs agree
with the table above.

Causes
======

The testbench's pilot takes a new hop with hop_idx, 5 words before the
design's tone generator does, so its phase steps against the generator at
every change of hop. Hop 1 of this plan (28772) lies 100 increments from
28672 (1.75 GHz), where the pilot aliases to half the rate of each sub-ADC
and the estimate of a phase sees little more than one component of the
phasor. After the step the estimate settles far more slowly than section 1.6
of the specification assumes, the windows of that hop sum an unsettled
estimate, and the loop carries it on. With the pilot's retune delayed by 5
words (``+pilot_delay=5``) the LOOP_SHIFT 3, 130-word case came within 5/10
LSB in all 16 draws. With a random phase step at every change of hop
(``+hop_jump=1``) it missed in all 16 (312/98). Every hop must therefore
keep a distance from 28672, and the distance of the new rule halves with
each step of MU, in step with the time constant of the estimates. It was
found at the edges below rather than derived.

The second cause is the lag at LOOP_SHIFT 1 when the solve lasts longer
than a sweep. With one hop at MU 3 and 128 words, the taps of the last
phases are committed after the window that they should have reached, and DG
swings with a period of about five sweeps while its envelope shrinks by
about 0.94 a sweep (draw 7 at 32604: 1147 LSB at sweep 4, 469 at sweep 20).
All 16 draws missed at either end of the band, and all came within at
512 words.

New condition
=============

Section 1.9 now promises convergence for MU 3 to 8, every hop in the pilot
band and at least 2^(11-MU) increments from 28672, any phase step of the
pilot at a change of hop, and SETTLE and WINDOW each of at least 2^(MU+4)
valid words, and at LOOP_SHIFT 1 of at least 2^(MU+6). The reset plan
(29491 + 47 h) meets the hop rule at every MU.

RTL figures
===========

The grid was run with::

    make -f Makefile -f convergence.mk eco2-convergence-study

on a copy of ECO 2's sources built by the same rule (``ECO2=build/h7/eco2``,
ECO 1's copy taken as built with ``-o``). It ran 1492 calibrations of 99
cases from tests/convergence (spread.json, clearance.json and edges.json,
written by tests/convergence/make_cases.py), four at a time with one
simulator thread each. Two runs from an empty folder gave the same figures
in 6 min 55 s and 7 min 14 s (1657 s and 1734 s of simulation), and each
ended ``99 cases, 1492 calibrations, 1 listed errors, 0 failed``, exit
status 0. The summaries are spread.txt, clearance.txt, edges.txt and
summary.json in the folder convergence_study of that copy. Each of the 87
cases that earlier scratch runs had made gave the same worst figures and
misses again.

The plans below have five hops spaced 2^(12-MU) apart, the two nearest
exactly 2^(11-MU) below and above 28672, with SETTLE = WINDOW at the bound
(2^(MU+6) at LOOP_SHIFT 1, 2^(MU+4) above) and 16 draws. Each cell is the
worst DG/DT in LSB over the runs with and without phase steps. The runs at
the bound of LOOP_SHIFT 1, and those of MU 7 and 8 at LOOP_SHIFT 2, were
made with phase steps only. No draw missed.

.. table:: Hops at the distance of the rule, worst DG/DT in LSB

   ==  ============  ============  ============  ============  =====================
   MU  LOOP_SHIFT 1  LOOP_SHIFT 2  LOOP_SHIFT 3  LOOP_SHIFT 8  LOOP_SHIFT 1, 2^(MU+4)
   ==  ============  ============  ============  ============  =====================
   3   12/4          17/6          17/7          29/29         29/8
   4   10/4          12/5          11/8          31/29         20/7
   5   6/3           15/7          10/7          31/29         19/8
   6   8/39          15/42         12/43         29/60         27/45
   7   6/57          16/59         13/61         not run       not run
   8   6/49          17/51         12/53         not run       not run
   ==  ============  ============  ============  ============  =====================

The last column is below the bound of LOOP_SHIFT 1 and carries no verdict.
The cases below ran at MU 3 with phase steps and 16 draws.

.. table:: Edges of the conditions, MU 3, worst DG/DT in LSB

   =========================================  =====  ==========  ========  ======  ==========
   Case                                       Words  LOOP_SHIFT  DG/DT     Misses  Conditions
   =========================================  =====  ==========  ========  ======  ==========
   one hop at 26214                           512    1           14/22     0       inside
   one hop at 32604                           512    1           22/32     0       inside
   two hops, 26214 + 400 h                    512    1           19/23     0       inside
   one hop at 26214 or at 32604               128    2           22/32     0       inside
   one hop at 26214 or at 32604               128    3           20/35     0       inside
   two hops, 26214 + 400 h                    128    2, 3        24/25     0       inside
   five hops 30204 + 600 h (to 32604)         128    3           9/33      0       inside
   hops 256 from 28672, one side only         128    3           8/28      0       inside
   pilot of 256 codes                         128    3           61/20     0       inside
   five hops 30204 + 600 h (to 32604)         128    1           28/30     0       outside
   hops 256 from 28672, one side only         128    1           24/27     0       outside
   pilot of 256 codes                         128    1           88/25     0       outside
   two hops, 26214 + 400 h                    128    1           88/28     0       outside
   one hop at 26214 or at 32604               128    1           469/33    16, 16  outside
   hops 128 from 28672                        128    1           401/120   16      outside
   hops 128 from 28672                        128    2           187/63    14      outside
   hops 128 from 28672                        128    3           141/47    1       outside
   hops 64 from 28672                         128    2           2516/834  16      outside
   hops 64 from 28672                         128    3           1976/696  16      outside
   =========================================  =====  ==========  ========  ======  ==========

The one-side plans are 26416 + 500 h and 28928 + 700 h. One hop at 26214 at
MU 4 came within at every LOOP_SHIFT from 256 words (49/22 at LOOP_SHIFT 1,
below its bound). Half the distance of the rule still came within at MU 4
to 8 at 2^(MU+4) words (87/78 at worst, MU 6 at LOOP_SHIFT 1), so the rule
is tight only at MU 3. MU 9 and 10 came within in 4 draws at LOOP_SHIFT 3
(14/38 and 14/14).

Model figures
=============

``python3 model/convergence_study.py --jobs 4`` ran to the end in 336 s
(5 min 36 s wall, four processes), printed ``run time 335 s,
0 failed`` and exited 0. Its bit-exact datapath replays the engine's
sequencer, solve length and tap commits, with the tone generator 5 words
behind the pilot, random phase steps and the testbench's own draws 0 to 15.

.. table:: Bit-exact model, 16 draws, worst DG/DT in LSB over the last 8 sweeps

   ====================================  =====  ==========  =======  ======  ========
   Case                                  Words  LOOP_SHIFT  DG/DT    Misses  Expected
   ====================================  =====  ==========  =======  ======  ========
   MU 3, hops 256 from 28672             512    1           12/4     0       within
   MU 3, hops 256 from 28672             128    2           9/4      0       within
   MU 3, hops 256 from 28672             128    3           7/6      0       within
   MU 4, hops 128 from 28672             256    3           10/6     0       within
   MU 5, hops 64 from 28672              512    2           12/5     0       within
   MU 3, one hop at 26214                512    1           13/21    0       within
   MU 3, hops 128 from 28672             128    2           208/70   8       miss
   MU 3, one hop at 26214                128    1           482/26   16      miss
   MU 3, 27717 + 1055 h                  130    1           834/193  16      miss
   ====================================  =====  ==========  =======  ======  ========

On the plan 27717 + 1055 h at 130 words and 32 sweeps, draws 0 and 5 of
the model and of the RTL gave the same verdict in 7 of 8 runs. The RTL
figures come from the cases of spread.json ending in _32.

.. table:: 27717 + 1055 h, 130 words, worst DG/DT over sweeps 25 to 32

   ===========  ==========  ====  ========  ========
   Phase steps  LOOP_SHIFT  Draw  RTL       Model
   ===========  ==========  ====  ========  ========
   no           1           0     225/92    134/59
   no           1           5     1075/179  144/57
   no           3           0     81/55     64/41
   no           3           5     155/72    52/43
   yes          1           0     642/116   910/220
   yes          1           5     546/145   298/117
   yes          3           0     195/50    167/71
   yes          3           5     158/88    155/68
   ===========  ==========  ====  ========  ========

Draw 5 at LOOP_SHIFT 3 without phase steps came within in the model and
not on the RTL, so the model's figures are a guide and the RTL's the
record. The model's mean recursion, which cannot see a hop's distance from
28672, came within 33 LSB on all ten of its plans at every LOOP_SHIFT from 1
to 8 (up to 64 hops, pilots of 256 to 1200 codes, a valid rate of 0.6),
16 draws each, at 2^(MU+6) words at LOOP_SHIFT 1 and 2^(MU+4) above.
``python3 -m pytest -q test_convergence.py``, run in model/, passed its
10 tests in 19 s.

Failed or unchecked
===================

MU 11 at LOOP_SHIFT 3 stopped in all 4 draws after 29 of 48 sweeps, at the
testbench's time limit of 200,000 clk_smp cycles a sweep (9.6 million for
48 sweeps), since a sweep of MU 11 takes about 330,000. It is a listed
error of the grid, and MU 9 to 11 lie outside the conditions.

Not checked on the RTL are noise, a reduced valid rate, LOOP_SHIFT 4 to 7,
LOOP_SHIFT 8 at MU 7 and 8, pilots other than 256 and 1200 codes, more than
five hops and SETTLE unequal to WINDOW. The mismatches were drawn at random
within 0.02, not set at the corners, and the phase steps were random, so
"any phase step" rests on 16 draws a case. Each run was held to the
tolerance over its last 8 sweeps only, not over every later sweep. The
first grid run and the model study ran beside each other, and both grid
runs beside a sign-off run, so their times are those of a loaded machine. The simulator command caps
the threads that simulate at one, not those of its build.
