============================
Alkalurops-CAL specification
============================

Alkalurops-CAL corrects the gain and sample-time mismatch among the eight
sub-ADCs of a 4 GS/s time-interleaved converter in the background, while the
data passes through. The converter delivers four 12-bit samples per 1 GHz
cycle. An analog pilot tone rides on every sub-ADC and is hopped over up to 64
frequencies in a guard band. The block estimates the tone in the samples of
each sub-ADC, solves for the gain and timing error of each sub-ADC across the
hop frequencies, corrects the stream with a short FIR filter per sub-ADC and
subtracts the tone before the stream leaves for the channelizer. The SoC holds
two copies of the block, one per converter, on one register ring.

The block is built in ASAP7 and runs at 1.0 GHz at SS (0.63 V, 100 C) with 5%
OCV. Its ports, registers and ring protocol are specified in the
Alkalurops-CAL interface specification.


1. Function
===========

1.1 Correction filter
---------------------

Sample n of the 4 GS/s stream belongs to phase p = n mod 8, the sub-ADC that
took it. Phase p has a relative gain error g_p and samples late by delta_p
sample periods (250 ps each), so to first order its samples are
(1 + g_p) x(n + delta_p).

The filter follows the first-order construction of A New All-Digital
Background Calibration Technique for Time-Interleaved ADC Using First Order
Approximation FIR Filters, section III.B. For phase p the centre tap carries
the gain correction and the other taps a differentiator scaled by the timing
correction, truncated to NTAPS taps::

    w_p[0] = 1 - dg_p
    w_p[k] = (-1)^(k+1) * dt_p / k        for 0 < |k| <= HALF,  HALF = (NTAPS - 1) / 2
    y[n]   = sum over k of w_p[k] * x[n - k]

At angular frequency w (radians per sample of the 4 GS/s stream) the filter
responds with::

    W_p(w) = 1 - dg_p - j * dt_p * S(w)
    S(w)   = sum for k = 1..HALF of 2 * (-1)^(k+1) * sin(k*w) / k

S(w) is the Fourier series of w on (-pi, pi), truncated after HALF terms. The
filter scales phase p by 1 - dg_p and delays its phase by dt_p S(w). It
cancels the mismatch where dg_p = g_p and dt_p S(w) = delta_p w. The
fixed-point taps are given in section 3.1.

1.2 Tone estimate and subtraction
---------------------------------

A numerically controlled oscillator (NCO) follows the pilot with the phase
increment of the current hop (16 bits, 65536 = 2 pi per sample) and gives cos
phi and sin phi for every sample. Each phase keeps a tone estimate (I_p, Q_p).
The tone of a sample of phase p is T = I_p cos phi + Q_p sin phi, and the
residual e = y - T leaves the block while subtraction is enabled (SUB_EN). One
demodulator per phase updates the estimate from its residuals by least mean
squares with the step 2^-MU.

For a pilot A_p cos(phi + theta_p) in the samples of phase p, the estimate
settles at (I_p, Q_p) = A_p (cos theta_p, -sin theta_p). The angle of the
vector (I_p, Q_p) is therefore -theta_p. The tone is measured after the
correction filter, so A_p and theta_p carry the residual errors, and the loop
drives those to zero.

1.3 Measurement per hop
-----------------------

The engine steps the hop index h from 0 to H - 1 (H = HOP_COUNT) and drives
it on hop_idx to the tone generator. Hop h has the phase increment
inc_h = HOP_BASE + h * HOP_STEP. At each hop the engine waits SETTLE valid
words for the estimates to settle and then sums each phase's estimate over
WINDOW valid words (the window sums). The sums are added into word {bank, h}
of that phase's accumulator. Dwell time counts valid words, so hopping pauses
while adc_valid is low.

HOP_COUNT is read on the edge that ends the hop's read-modify-write, the
edge on which hop_idx takes the next index when the sweep goes on, and the
sweep ends after the hop for which h + 1 >= HOP_COUNT. The banks then swap,
and the solver works on the bank just filled while the next sweep fills the
other one. If the solver is still busy at a sweep end, the sequencer holds
until it is idle, with no new hop, hop_idx unchanged and no sums. The solve
fits with H, HOP_BASE and HOP_STEP as they were on the clk_q edge that ended
its sweep, the edge that ends the last hop's read-modify-write. A write to
them while the finished sweep waits for the solver or while its solve runs
applies to the sweeps that follow.

1.4 Solve
---------

For each hop h < H the solver reads the eight sums P_p = (AI_p, AQ_p) and
forms their vector sum S_h. A CORDIC in vectoring mode gives the magnitude and
angle of every P_p and of S_h. Angles are binary angles (16 bits, 65536 =
2 pi), so differences wrap correctly. Errors are taken relative to the sum of
the eight phasors, which stays well defined wherever the common phase lies. A
mean of the eight angles fails when the common phase sits near 180 degrees::

    e_ph = 8 * |P_p| / |S_h| - 1              relative gain error
    a_ph = angle(S_h) - angle(P_p)             phase lead of phase p, binary angle

By section 1.2, a_ph equals theta_p - theta_S, the phase lead of phase p over
the sum. The solver stores both errors in the error table and clears every
word of the bank it has read, all 64 hops whatever H is, so that a later
sweep with a larger hop count starts from zero.

1.5 Fit and update
------------------

Gain error does not depend on frequency, so the solver takes its mean over
the hops, gbar_p = (1/H) sum over h of e_ph.

With w_h = 2 pi inc_h / 65536, the residual phase lead at hop h is
delta_p w_h - dt_p S(w_h) radians. The fit adds back the correction applied
during the measurement, which leaves an angle that depends only on the true
timing error, and fits it against the pilot frequency through the origin::

    s_h   = S(w_h) * 65536 / (2 pi)                      filter response at hop h, binary angle
    u_ph  = a_ph + s_h * dt_p                            = delta_p * inc_h
    tau_p = (sum over h of inc_h * u_ph) / (sum over h of inc_h^2)      in samples

s_h is the truncated differentiator's own response at the pilot, computed from
the hop plan and NTAPS. u_ph is a binary angle and wraps like a_ph
(section 3.6), so it equals delta_p * inc_h while that lies within half a
turn, which in the pilot band holds for timing errors below one sample.
tau_p estimates delta_p, and dt_p moves toward it. At the fixed point
dt_p = delta_p, and the timing error left at any signal
frequency w is delta_p (w - S(w)). For the truncated series with one to three
tap pairs, 0 <= S(w) <= 2w on (0, pi), so ``|S(w) - w| <= w``. The correction
therefore leaves no larger error than no correction at any frequency, and
it removes the error where S(w) is close to w. Fitting the angle against s_h
alone would null the pilot but settle at dt_p = delta_p w_h / S(w_h). With
NTAPS = 5 and pilots near 1.8 GHz that is 2.3 times the true error, which
doubles the uncorrected error at 1 GHz.

The integrators move by the loop gain 2^-LOOP_SHIFT::

    dg_p <- dg_p + 2^-LOOP_SHIFT * gbar_p
    dt_p <- dt_p + 2^-LOOP_SHIFT * (tau_p - dt_p)

The mean of the eight dg_p is then subtracted from each of them, and the same
is done for dt_p. Errors relative to the sum cannot observe a common gain or
timing shift. Without the mean removal, estimate noise and truncation would
move the common value without limit. Angle noise of 0.01 rad alone biases
every gain error by +5e-5, which at a loop gain of 1/4 lowers the common gain
by about 12% in 10,000 sweeps. With the mean removal the common gain of the
correction stays 1 and its common timing 0.

A solve of H hops takes 834 + 578 H clk_q cycles, plus one for each step of
each hop's common shift (section 3.6), and the taps of phase p are committed
32 + 7p clk_q cycles after it ends. At full rate a sweep takes about
H (SETTLE + WINDOW) / 4 + 4 H clk_q cycles.

Where the sweep is the longer, the taps of a solve reach the data during the
next sweep, so the measurement lags the update by up to one sweep. An
integrator whose measurement lags by one step is stable for gains below 1,
and LOOP_SHIFT >= 1 keeps the gain at 1/2 or less. The dt_p update relaxes
toward tau_p, which does not depend on dt_p once the add-back matches the
taps in use. It is stable over the same range. Per sweep the distance to the
fixed point shrinks by about 1 - 2^-LOOP_SHIFT.

Where the solve is the longer, every sweep end waits for the solver, and the
taps of a solve reach the data only in the second sweep after the one it
solved. The data then saw the taps of the update before the one in force,
and the windows that see a commit saw partly the taps of the update before
that. The add-back uses the DT16 in force when the fit runs, so tau_p
carries c (dt_p - dt_seen), where dt_seen is the correction the data saw and
c = (sum over h of inc_h * s_h) / (sum over h of inc_h^2), at most 0.47 in
the pilot band with NTAPS = 3. Both integrators then follow
e[k+1] = e[k] + g (c e[k] - (1 + c) e_seen), with c = 0 for the gain. The
largest root of this loop is listed below for data that saw the taps one
update old, and for a share of it that saw them two updates old.

=======  ====  =========  ==========  =========
g        c     share 0    share 1/2   share 1
=======  ====  =========  ==========  =========
1/2      0     0.71       0.85        0.94
1/2      0.47  0.86       0.99        1.08
1/4      0     0.50       0.68        0.77
1/4      0.47  0.61       0.78        0.88
1/8      0.47  0.84       0.80        0.71
=======  ====  =========  ==========  =========

At LOOP_SHIFT 2 and above the loop is therefore stable for any share, with a
largest root of 0.88. At LOOP_SHIFT 1 the timing integrator is stable only
while little of the data sees a commit, and the root of the gain integrator
approaches 0.94 as the share grows. The share is largest for short plans.
With one hop, MU 3 and SETTLE = WINDOW = 128 words, the taps of the last
phases are committed after the window has ended. Section 1.9 therefore asks at
LOOP_SHIFT 1 for SETTLE and WINDOW of at least 2^(MU+6) valid words. At full
rate that is 2^(MU+4) clk_q cycles, which covers the commit of all eight
phases (81 cycles) and at least five time constants of the estimates after
it, so no window sees a commit. At a reduced valid rate the same count of
words lasts longer.

1.6 Loop step
-------------

MU is limited to 3..12. Each update moves the estimate by 2^-MU e cos phi
(and sin phi). Where the pilot phase turns between updates of a phase the mean
gain is 2^-(MU+1), and where the pilot aliases close to zero or half the
sub-ADC rate, cos phi stays put and the gain approaches 2^-MU. A phase gets
one update per clk_h cycle, and an update reaches the residuals of the same
demodulator within the loop latency of section 2.3, about five updates later.
A loop x[n+1] = x[n] - g x[n-d] is stable for g < 2 sin(pi / (2(2d + 1))),
which is 0.28 for d = 5. MU = 3 gives at most 0.125, less than half that
bound. MU = 2 sits close to it, and MU = 0 and 1 diverge.

At the upper end the slowest time constant is 2^(MU+1) updates, two valid
words each. At MU = 12 that is 16,384 valid words, and the largest SETTLE
(65,535 words) still covers four time constants. In general SETTLE must be at
least 2^(MU+4) valid words for the sums to be taken from settled estimates.
The reset values (MU = 6, SETTLE = 1024) just meet this.

1.7 Pilot band
--------------

Every hop in use must have an increment inc_h between 26214 (1.6 GHz) and
32604 (1.99 GHz). Close to 2 GHz, S(w) falls to zero and the tone approaches
its image at half the sample rate, so the band stops at 1.99 GHz.

Every hop must also lie at least 2^(11-MU) increments from 28672 (1.75 GHz),
which is 256 at MU 3 and 32 at MU 6. At 28672 the pilot aliases to half the
rate of each sub-ADC, so the estimate of a phase sees little more than one
component of the phasor. After the phase step that a retune brings, the
estimate then settles far more slowly than section 1.6 assumes, the windows
of that hop sum an unsettled estimate, and the loop carries the error on.
Convergence outside the band or closer to 28672 is not specified. The reset
plan (29491 + 47 h) spans 1.800 to 1.981 GHz over 64 hops and meets the rule
at every MU.

1.8 Manual mode
---------------

While CAL_EN is 0 no sweeps run and hop_idx holds. Every configuration
transfer then loads dg_p = DG_SET_p and dt_p = DT_SET_p and builds a new tap
set. Clearing CAL_EN therefore replaces the calibrated values by DG_SET and
DT_SET, so software copies DG and DT into DG_SET and DT_SET first if it wants
to keep them. The estimates and the subtraction run in both modes.

1.9 Convergence
---------------

The loop settles at dg_p = g_p - g_mean and dt_p = delta_p - delta_mean, where
g_mean and delta_mean are the means over the eight phases. The convergence
promise holds under the following conditions:

* no noise, ``|g_p| <= 0.02`` and ``|delta_p| <= 0.02`` sample,
* a pilot amplitude of at least 256 codes, with any phase step of the pilot
  at a change of hop,
* MU from 3 to 8,
* every hop in the pilot band and at least 2^(11-MU) increments from 28672
  (section 1.7),
* SETTLE and WINDOW each of at least 2^(MU+4) valid words, and at
  LOOP_SHIFT 1 of at least 2^(MU+6) valid words (section 1.5).

After 16 + 4 x 2^LOOP_SHIFT sweeps, every DG_p and DT_p read from the ring
then lies within 128 LSB (2^-9) of 65536 times its settling value. The
settling value is the fixed point of the loop in real arithmetic, which
differs from g_p - g_mean and delta_p - delta_mean by second-order terms.

These conditions were checked at their edges on the RTL of ECO 2 in the
convergence testbench and in the reference model with the engine's timing.
The cases put hops exactly 2^(11-MU) from 28672 and at either end of the
band, SETTLE and WINDOW exactly at their bound and the pilot at 256 codes,
with random mismatches and phase steps in 16 draws each. Run 25 of the run
records gives the cases and figures, including cases just outside the
conditions that miss. Noise, a reduced valid rate, pilots between 256 and
1200 codes, LOOP_SHIFT 4 to 7, LOOP_SHIFT 8 at MU 7 and 8, more than five
hops and SETTLE unequal to WINDOW were not checked on the RTL.

After every update in calibration the eight DG values sum to a value between
-7 and 0, and so do the eight DT values, unless an integrator saturated. This
follows from the mean removal in section 3.6, and the convergence test checks
it after every sweep.


2. Units and pipeline
=====================

2.1 Units
---------

The block is one level, laid out flat. Its units are listed below with their
clocks.

==============  =================  ===========  ======================================================================
Unit            Module             Clock        Function
==============  =================  ===========  ======================================================================
input           cal_input          aon, dp      input register, phase-group bit, valid-word counter
tone generator  cal_nco            aon, dp      phase accumulator, lane phases, sin and cos tables
filter          cal_fir            dp           4 lanes x NTAPS multipliers, tap registers and commit
subtractor      cal_sub            dp           tone reconstruction, subtraction, output register
gather          cal_gather         dp           eight residual slots for clk_h
demodulator x8  cal_demod          h            LMS estimate per phase
engine          cal_engine         q            hop sequencer, window sums, solver, fit, taps, memories
ring node       cal_ring           ring         ring protocol, registers, configuration and status transfer
clocks          cal_clocks         all          root mux, root gates, always-on gate enable, ring mux
resets          cal_resets         all          reset synchronizers, division phase, release sequencer, domain resets
gating          cal_idle           aon          gate enables, configuration request into aon
==============  =================  ===========  ======================================================================

2.2 Datapath timing
-------------------

The datapath has a fixed latency and does not stall. Word N is on adc_* before
clk_smp edge E0, and the table below gives the register that each later edge
loads.

====  ==============  ============================================================================
Edge  Register        Content
====  ==============  ============================================================================
E0    R0 (aon)        data if adc_valid, valid and phase-group bit every edge, NCO phase
E1    R1 (dp)         copy of R0, lane phases
E2    R2, R3 (dp)     filter window (word N-1 in R3, N in R2, N+1 in R1), lane taps, sin and cos
E3    M1 (dp)         partial products, group bit (m1_grp), NCO values
E4    M2 (dp)         products, tone stage 1 (samples the estimate copy chosen by m1_grp)
E5    S (dp)          sum of taps, tone stage 2
E6    C (dp)          corrected sample y, tone T
E7    O (dp)          residual e, chz_data and chz_valid
E8    slots (dp)      residual with cos, sin and valid into the gather slot of its phase
====  ==============  ============================================================================

A word sampled at E0 leaves on chz_data after E7, seven cycles later. The
taps of each lane are selected by the group bit one edge early, at E2, to keep
the group mux out of the multiply stage. The group bit then travels with the
word to M1 (m1_grp), so that tone stage 1 takes the estimates of the right
phases at E4.

The phase-group bit is 0 in reset and toggles on every clk_smp edge after
reset, valid or not, because the rotation of the converter does not stop.
The first word accepted after reset, the one presented in the cycle after the
release edge, has group bit 0, so it carries phases 0 to 3. Lane j of a word
whose group bit is g carries phase 4g + j. Consecutive cycles are
neighbours in the filter window whatever their validity. Where the window of a
sample (n - HALF to n + HALF) reaches into a cycle without adc_valid, only the
centre tap is applied. Sample 4N + j needs word N - 1 when j < HALF and word
N + 1 when j + HALF > 3. The input register holds its last word through a gap,
and chz_data holds its last value while chz_valid is low.

2.3 Loop latency
----------------

A residual that leaves the output register must change the subtraction within
14 clk_smp cycles (the specification's limit). The budget below counts edges
after edge t, at which the residual is loaded into O.

===========================================================  ============  ======
Step                                                         Edge, latest  Cycles
===========================================================  ============  ======
gather slot (E8)                                             t+1           1
demodulator input register, next clk_h edge                  t+3           2
estimate register, next clk_h edge                           t+5           2
estimate copy in the subtractor (dp)                         t+6           1
tone stage 1 samples the copy (E4 of a later word)           t+7           1
tone stage 2, tone T, residual into O (E5 to E7)             t+10          3
total                                                                      10
===========================================================  ============  ======

The loop latency is at most 10 cycles against the limit of 14, a margin of 4.
The testbench measures it at the ports, from a change of chz_data caused by
an input step to the first later change caused by the estimate update.

2.4 Clip flags
--------------

Release 1.1 adds the clip flags of the interface specification (CLIP and
CLIP_CLR, section 5.1 there). They are added to the routed database of
release 1.0 as an ECO, so they use only registers and gates beside the logic
that they tap, and no port, clock, crossing scheme or latency changes. The
edges below extend the table of section 2.2.

====  ==============  ============================================================================
Edge  Register        Content
====  ==============  ============================================================================
E6    C (dp)          filter clip bit per lane, set where y was clamped by sat12
E7    O (dp)          lane clip bit: C valid and (filter clip bit, or SUB_EN copy and e clamped)
E8    CLIP (dp)       bit 4g + j set by lane j's clip bit, g the group bit of the word
====  ==============  ============================================================================

The SUB_EN copy in the lane clip bit is the one that selects chz_data at E7,
so a residual clip counts exactly when the residual leaves the block. The
eight flags live in the clk_smp datapath domain and reset with it.

A clear reaches the flags through the configuration transfer. The ring keeps
a clear request bit, set by a write of 1 to CLIP_CLR and loaded into the
configuration bundle, and cleared, at the start of a transfer. A write in the
cycle that starts a transfer leaves the bit set, as it leaves cfg_dirty set,
so the following transfer carries the clear. When the
engine captures a bundle whose request bit is set, on clk_q edge Q, it sets a
clear pulse register for one clk_q cycle. The datapath takes that register
into a flop on every clk_smp edge and forms a one-edge clear from its rising
edge, registered, so the clear acts on the flags at edge Q+3. The SUB_EN copy
loads at Q+1 and is first used by the word loaded into O at Q+2, whose clip
bits reach the flags at Q+3. At that edge the flags are cleared and that
word's bits are set together, which makes word W of the interface
specification exactly the first word with the new SUB_EN. The clear acts at
Q+3 whether or not a valid word is in the pipeline.

The engine copies the flags into a clk_q register on every edge and puts the
copy into the status bundle. A difference between the bundle and the live
status keeps clk_q running (section 7), and the flags count in it, so the
ring's copy is current when the gates close. Every new crossing is a plain
register-to-register path between clk_smp and clk_q, timed as a single cycle
of clk_smp like the crossings of section 5.3.

After a ring reset the ring acknowledges the first status request without
loading it, through one more flop, because the engine may have loaded that
bundle before the ring reset and held it throughout. The first snapshot that
the ring takes is then loaded after the ring reset.

The new registers are the filter clip bits (4), the lane clip bits (4), the
flags (8), the clear flops in the datapath (3), the engine's flag copy (8),
its copy of the clear bit, which is the clear pulse (1), the status bundle
and the ring's status copy (8 each), the ring's request bit and bundle bit
(2) and its discard flop (1), 47 in all. They are scan flops like every other
register, and the ECO stitches each into the scan chain that passes nearest
to it, so the eight chains grow by 47 flops in all and every flop still
shifts in shift mode.


3. Arithmetic
=============

Everything in this section is bit-exact, the CORDIC and the pilot response
s_h included. The reference model matches the datapath and the engine bit for
bit, and the testbench compares the solve, the estimates and the built taps
with it exactly (section 1.9 gives the convergence tolerances). The shift >>> is arithmetic (floor). A
division truncates toward zero. sat12 clamps to [-2048, 2047] and sat24 to
the 24-bit signed range. Samples are 12-bit two's complement codes.

3.1 Taps
--------

Taps are Q2.16 in 18-bit signed words. Tap index i = 0..NTAPS-1 has offset
k = i - HALF, so i = 0 multiplies the latest sample x[n + HALF]. From DG16
and DT16 of the phase (16-bit signed, LSB 2^-16 of gain and 2^-16 sample)::

    w[0]  = 65536 - DG16
    w[+1] = +DT16                                   w[-1] = -DT16
    w[+2] = -(DT16 >>> 1)                           w[-2] = +(DT16 >>> 1)
    w[+3] = +((DT16 * 21845 + 32768) >>> 16)        w[-3] = -w[+3]

Identity taps (w[0] = 65536, all others 0) are loaded in reset.

3.2 Filter
----------

For a sample of phase p whose whole window comes from valid cycles::

    acc = sum over k of w_p[k] * x[n - k]
    y   = sat12((acc + 32768) >>> 16)

Otherwise acc = w_p[0] * x[n].

3.3 NCO and tone
----------------

The phase accumulator P[15:0] (aon) advances by 4 INC every edge and resets
to 0. INC[15:0] (aon) takes the hop increment from the engine every edge and
resets to the reset value of HOP_BASE. For word N, ph0 and inc0 are the values
of P (before its update) and INC at E0, and lane j has the phase
phi_j = ph0 + j * inc0 (16-bit wrap).

The sine uses a = phi[15:6] and a quarter table
QT[i] = round(2047 sin(2 pi (i + 0.5) / 1024)) for i = 0..255. By quadrant
a[9:8] the sine is QT[a[7:0]], QT[255 - a[7:0]], -QT[a[7:0]] or
-QT[255 - a[7:0]]. cos(phi) = sin(phi + 16384). Both are 12-bit Q1.11.

The tone and residual use the estimate copy of the phase of the lane, with
I16 and Q16 the bits [23:8] of the estimates (LSB 1/16 code)::

    T = (I16 * cos + Q16 * sin + 16384) >>> 15
    e = sat12(y - T)

3.4 Demodulator
---------------

The input register of demodulator p takes slot p {e, cos, sin, valid} every
clk_h edge. On the next clk_h edge, if that valid is set::

    I <= sat24(I + (((e * cos) <<< 1) >>> MU))
    Q <= sat24(Q + (((e * sin) <<< 1) >>> MU))

I and Q are 24-bit signed, LSB 2^-12 code, and reset to 0.

3.5 Engine measurement
----------------------

The engine samples the eight estimates every clk_q edge, taking the
demodulator registers as they were before that edge. vdelta is the number of
valid words since the previous clk_q edge, taken from a 16-bit valid-word
counter, so on clk_q edge k it counts the valid words of cycles k - 5 to
k - 2. Settling adds vdelta to its count on every clk_q edge and ends once,
on the first clk_q edge on which its count is at least SETTLE. The window
then counts from 0. Each clk_q cycle with vdelta != 0 adds I[23:8] and
Q[23:8] of every phase, sign-extended, into 32-bit sums SI_p and SQ_p and
adds vdelta to the window count. The window ends on the first clk_q cycle
with vdelta != 0 on which its count is at least WINDOW (0 acts as 1). Each
is compared with the value in force on that edge, so a WINDOW lowered below
the count during a gap takes effect with the next valid words. The hop then
ends with acc_p[{bank, h}] += {SI_p, SQ_p}, each half with a 32-bit wrap. The
read-modify-write takes four clk_q cycles, five at a sweep end, and valid
words in those cycles are not counted. hop_idx takes the next index on the
clk_q edge after them, whose vdelta is the first that the next hop counts.

3.6 Solver, fit and update
--------------------------

For each hop the solver forms S = sum of P_p at full width and shifts all nine
vectors right by one common n, the smallest for which both components of S
fit in 22 bits signed. A 16-iteration CORDIC gives each magnitude (with the
CORDIC gain) and angle::

    e_ph = sat16(((8 * mag_p - mag_S) << 16) / mag_S)        0 if mag_S = 0
    a_ph = ang_S - ang_p                                      16-bit wrap, 0 if mag_S = 0

ang_p and ang_S are the CORDIC angles of the vectors (AI, AQ). By section 1.2
these are minus the tone phases, so a_ph is the phase lead of phase p over the
sum.

The CORDIC is exact as follows, and the reference model repeats it bit for
bit. It is 36 bits wide, so no vector after the common shift is clamped, and
x and y enter with two guard bits (shifted left by 2). A vector with x < 0 is
negated and z starts at half a turn (2^19), otherwise z starts at 0.
Iteration i = 0..15 sets x to x + (y >>> i), y to y - (x >>> i) and z to
z + atan[i] when y >= 0, with the opposite signs otherwise, where
atan[i] = round(atan(2^-i) 2^20 / (2 pi)). The magnitude is x >>> 2, CORDIC
gain included, and the angle is ((z + 8) >>> 4) mod 65536.

s_h is the filter response of section 1.5 at hop h in binary angle per
sample, about S(w_h) / (2 pi) * 65536 with w_h = 2 pi inc_h / 65536. The
engine forms it exactly from HALF terms::

    s_h = (20861 sin(inc_h) - 10430 sin(2 inc_h) + 6954 sin(3 inc_h) + 32768) >>> 16

sin(a) is the same CORDIC in rotation, about 65536 sin(2 pi a / 65536). An
angle in the far half turn is moved by half a turn and x starts negated. With
z = a << 4, x = 159188 (2^16 over the CORDIC gain, two guard bits) and y = 0,
iteration i sets x to x - (y >>> i), y to y + (x >>> i) and z to z - atan[i]
when z >= 0, with the opposite signs otherwise, and the result is y >>> 2.

The error table is written before the fit reads it. The fit uses exact
integer sums, the H, HOP_BASE and HOP_STEP of its sweep (section 1.3) and
the DT16 of the phase in force when the fit runs::

    gbar_p = (sum over h < H of e_ph) / H
    u_ph   = a_ph + ((s_h * DT16_p) >>> 16)                16-bit wrap, like a_ph
    tau_p  = sat16(((sum over h < H of inc_h * u_ph) << 16) / (sum over h < H of inc_h^2))

The update writes the integrators only if CAL_EN has stayed 1 from the start
of the solve through the first 16 clk_q cycles of the update, so a stop
before then skips it even if CAL_EN is 1 again when the fit ends. dg_p and
dt_p are 24-bit signed integrators with LSB 2^-24, and DG16 = dg[23:8],
DT16 = dt[23:8]. Intermediate values are wide enough not to wrap, and
saturation is applied once at the end::

    dg_p' = dg_p + ((gbar_p <<< 8) >>> LOOP_SHIFT)
    dt_p' = dt_p + (((tau_p <<< 8) - dt_p) >>> LOOP_SHIFT)
    dg_p  = sat24(dg_p' - ((sum of the eight dg_p') >>> 3))
    dt_p  = sat24(dt_p' - ((sum of the eight dt_p') >>> 3))

LOOP_SHIFT is taken once, on the clk_q edge that starts the update after the
fit of phase 7, and serves dg', dt' and the mean removal of every phase.
The update sums the means over 16 clk_q cycles and then writes the eight
phases over 16 more. CAL_EN is read on every edge of the first 16, and a
stop during the writes lets the update complete. SWEEPS then counts up by
one. In manual mode a captured configuration loads
dg_p = DG_SET_p << 8 and dt_p = DT_SET_p << 8 without mean removal. After
reset both integrators are 0.

3.7 Tap set
-----------

After an update or a manual load the engine builds the NTAPS taps of every
phase (section 3.1), writes them into the next tap bank at {p, i}
sign-extended to 28 bits, and swaps the tap-bank pointer. It then reads the
active bank one phase at a time into a one-phase shadow and commits it to the
tap registers of the filter. TAPSETS counts up when phase 7 has been
committed. A tap set requested while another is in progress starts when that
one ends. All requests made before it starts give that one set, built from
the integrators as they are then, so TAPSETS counts sets, not requests.

The commit is a four-phase handshake from clk_q to clk_smp. The engine raises
a request with a stable shadow. On the first clk_smp edge that sees the
request, the tap registers of that phase load the shadow and the filter raises
its acknowledge. The engine drops the request on seeing the acknowledge, the
filter then drops the acknowledge, and the engine waits for that before the
next phase. Words whose E3 edge comes after the load edge use the new taps,
because a load on the E2 edge of a word passes straight into its lane taps. A
pending request holds the clk_smp gate open (section 7).


4. Memories
===========

All twelve macros are single-port and clocked by clk_q, and only the engine
accesses them, so no two clocks meet on a macro. Their use and words are
listed below.

==================  ====  ================================  ========================  ==============================================
Macro               Qty   Use                               Address                   Word
==================  ====  ================================  ========================  ==============================================
fakeram7_128x64     8     accumulators, one per phase       {bank, hop[5:0]}          {I sum[31:0], Q sum[31:0]}
fakeram7_256x32     2     error table, phases 0-3 and 4-7   {phase[1:0], hop[5:0]}    {gain error[15:0], angle error[15:0]}
fakeram7_64x28      2     tap banks, active and next        {phase[2:0], tap[2:0]}    one tap, Q2.16, sign-extended to 28 bits
==================  ====  ================================  ========================  ==============================================

Each macro sits behind a wrapper. The macro takes its request, write enable,
address and write data straight from the engine registers on the rising
clk_q edge, and its output is registered on the next rising edge. A read
requested in cycle c is clocked into the macro at edge c + 1 and gives its
registered data after edge c + 2. The inputs are not retimed on the falling
edge, because the falling edge of a gated clk_q pulse comes only 0.5 ns after
the rising one. The macro hold of 50 ps is met by clocking the macros about
40 to 60 ps ahead of the engine registers in the clock tree, within the 80 ps
domain budget of section 5.4, and by hold repair.

The engine clears all 128 words of every accumulator at each start of
calibration, which includes the first start after a reset, and the solver
clears each word of a bank behind its read. The error table and the tap banks
are always written before they are read, so they need no clear. The hop-end
read-modify-write and the solver can meet on one accumulator. They address
different banks, so their order is free, and the engine completes both.


5. Clocks and modes
===================

5.1 Structure
-------------

The clock structure is built from kit cells behind wrapper modules.

::

    clk_smp --+-- root mux (tst_mode: tst_clk) -- clk_root --+-- u_aon_gate (aon_en) -- clk_aon (input, NCO phase, aon_ph, enables)
    tst_clk --+                                             |                            +-- q_mark, hop_div -- u_hop_mux (tst_mode: clk_aon) ------- hop_clk
                                                            +-- u_dp_gate (en_dp) ---- clk_dp  (1 GHz datapath)
                                                            +-- u_h_gate (en_h) ----- clk_h   (every second root pulse)
                                                            +-- u_q_gate (en_q) ----- clk_q   (every fourth root pulse)
    ring_clk -- ring mux (tst_mode: tst_clk) -- clk_ring (100 MHz)

The four root gates are integrated clock gates on clk_root, and no internal
clock comes from a divider register. clk_h passes every second root pulse and clk_q every
fourth, because their enables carry the division phase aon_ph, a 2-bit
always-on counter. aon_ph = 0 means that the next root edge is a clk_q edge,
and every even value that it is a clk_h edge. clk_h is therefore high for
0.5 ns and low for 1.5 ns, and clk_q high for 0.5 ns and low for 3.5 ns.
Their rising edges coincide with clk_smp rising edges, and every clk_q edge
is a clk_h edge.

The tone generator receives hop_clk, a free-running 250 MHz clock with a 50%
duty cycle whose rising edge is the clk_q rising edge. It is made in
cal_clocks by three always-on registers that stay out of the scan chains.
q_mark is loaded with aon_ph = 3, the same decode that en_q takes, and
q_mark_d follows it. hop_div loads q_mark or q_mark_d, so it rises on every
root edge that the clk_q gate can pass, whether the gate is open or not, and
falls two root edges later. hop_clk is therefore high for 2 ns and low for
2 ns. The cell multiplexer u_hop_mux after hop_div passes it in func and
clk_aon in shift, so in shift hop_clk carries tst_clk. hop_clk runs whenever
clk_smp runs, during reset and while the block idles, and the tone generator
never sees it stop with the block.

The phase clear at reset release (section 6) moves the clk_q grid once.
hop_div follows the grid, so hop_clk rises only on clk_q edges, its high time
stays 2 ns, and one low time lies between 1 and 4 ns. In four-state
simulation aon_ph is unknown until the clear, so hop_clk is unknown from
power-up until the fourth clk_smp edge after rst_n rises. hop_idx is 0
throughout.

The timer takes hop_clk as clk_smp divided by 4 at the port, with edges 1, 5
and 9, and traces its latency through hop_div and the multiplexer. hop_idx,
which clk_q registers launch, is timed 1.8 ns against the hop_clk pin as
before. The pin now lags the clk_q tree by the register, an inverter and the
multiplexer, and the two branches share only the root, so the hold check of
hop_idx needs about 100 to 130 ps of delay cells on its six paths, which the
hold repair adds. Setup keeps about 1.9 ns. The layout puts hop_div, the
q_mark registers and u_hop_mux beside the hop_clk pin, so that the always-on
tree reaches them with one short leaf.

In zero-delay simulation hop_div and the hop_idx registers update in the
same time step, and hop_clk rises after hop_idx has changed. A model of the
tone generator that samples hop_idx on hop_clk then takes each new index one
hop_clk cycle earlier than the hardware does. An index lasts a whole hop
(SETTLE plus WINDOW valid words), so this is harmless, but such a model must
not count cycles from a hop_clk edge to an index change.

hop_clk is taken from a register and not from a gate, because a forwarded
0.5 ns pulse at SS after a long SoC wire can fall below the receiver's
minimum pulse width, and a gated clock would stop whenever the block idles.
No flop inside the block is clocked by hop_clk.

The divided clocks are gated rather than taken from divider registers. A
clock taken from a divider register rises after the datapath clock in
zero-delay simulation, so registers on the divided clocks would capture
values launched on the same edge, which the hardware does not do. With
gating, every edge comes from one root edge through one gate, and the
divided trees no longer start 95 to 125 ps late behind a divider and a
bypass mux.

The only register on clk_root is aon_en, the enable of the always-on gate,
which is held at 1. A constant-1 enable would pass no edge in the timer and
leave the always-on registers untimed. Every other flop is on clk_aon,
clk_dp, clk_h, clk_q or clk_ring. The always-on gate is the same cell as the
other gates, so the always-on branch can be balanced with the gated leaves.

5.2 Modes
---------

In func (tst_mode = 0) clk_smp drives clk_root, and the enables select the
pulses of each domain. In shift (tst_mode = 1) tst_clk drives every root, the
test enable of every gate (SE = tst_mode) makes it pass tst_clk, the resets
are held inactive and every flop shifts on tst_clk. Scan chains are inserted
after the floorplan.

5.3 Crossings
-------------

Crossings among clk_aon, clk_dp, clk_h and clk_q are synchronous and timed
register to register, with at most a capture enable or a mux select from the
capturing domain between them. No multicycle path is used. The planned
crossings carry residuals with cos and sin (dp to h), estimates (h to dp and h
to q), taps and the hop increment (q to dp and aon), and valid counts (dp to
q). ring_clk is asynchronous to all other clocks. Its crossings carry the
configuration and status bundles, each qualified by a four-phase handshake
through two-flop synchronizers. Every path between ring_clk and a converter
clock is bounded by set_max_delay -ignore_clock_latency with set_false_path
-hold, not by clock groups. A ring-to-converter path ends at a synchronizer's
first stage or at the configuration copy, which the engine loads two clk_smp
edges after the request, so it is bounded by one clk_smp period (1.0 ns).
A converter-to-ring path ends at a synchronizer or at the status copy, which
the ring loads two ring_clk edges (20 ns) after the request, so it is
bounded by one clk_q period (4.0 ns).

5.4 Budget
----------

The targets hold at SS with 5% OCV. Setup uncertainty is 3% of each period
and hold uncertainty 8 ps. Insertion delay is measured from the clk_smp port
to register and macro clock pins, at SS. The limits are listed below.

=========================  ==========  ===================
Clock                      Period      Insertion, at most
=========================  ==========  ===================
clk_smp (aon and dp)       1.0 ns      350 ps
clk_h                      2.0 ns      420 ps
clk_q                      4.0 ns      420 ps
hop_clk (at the pin)       4.0 ns
ring_clk                   10 ns
tst_clk (shift)            10 ns
=========================  ==========  ===================

Skew must stay within 80 ps within each domain and between launch and capture
of every crossing pair among clk_smp, clk_h and clk_q, as the timer reports
it with the derates and common-path removal. The 80 ps is split as follows.

=========================================================  ========
Share                                                      Budget
=========================================================  ========
mean offset between the clk_smp tree and a divided tree    10 ps
launch register from the mean of its tree                  20 ps
capture register from the mean of its tree                 20 ps
5% derate on about 540 ps of unshared branch               30 ps
total                                                      80 ps
=========================================================  ========

The divided trees have the same structure as the clk_smp tree, one gate each
on clk_root, so the mean offset between the trees comes from the tree build
alone. Whichever branch is early after the build gets delay cells at its
root. Clock buffers are LVT and are routed on M5 to M7 with a non-default
rule. The macros hang on the clk_q tree about 40 to 60 ps ahead of the engine
registers (section 4), which stays within the 80 ps of the clk_q domain.


6. Resets
=========

rst_n resets the converter domains (aon, dp, h and q) and ring_rst_n the
ring domain. Each is asserted asynchronously through a reset synchronizer and
released through it after two edges. All other flops reset synchronously,
because ASAP7 scan flops have no asynchronous reset. In shift mode tst_mode
holds both resets inactive.

When the converter synchronizer asserts, every gate is held open in reset
(en_dp at 1, en_h and en_q on their division phase), so every domain sees
edges while in reset. The division phase aon_ph runs free while the reset is
asserted and is cleared on the first edge after the synchronizer releases,
not at assertion, because at power-up only the release is a known event.
The release sequencer then holds the domain resets for at least 20 always-on
cycles (HOLD_CYCLES) and releases all four together on a clk_q edge, which is
also a clk_h and clk_dp edge. Each domain reset is a flop in its domain. The
domains leave reset on the 27th clk_smp edge after rst_n rises, and clk_q,
the slowest domain, sees at least five edges in reset after the phase clear.

The ring node sees the converter reset as rst_any, an always-on flop that is
set while the sequencer or any domain reset is asserted. It is known from the
first reset edges on.

Each reset alone has the effect given below.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - In reset
     - After release
   * - rst_n alone
     - Input, NCO, filter (identity taps), estimates, engine (integrators 0,
       hop 0, counters 0) and outputs (chz_valid 0, hop_idx 0) are reset. The
       ring node keeps its registers and forwards frames, and its status copy
       reads reset values. Accesses other than ID and RSTAT, unmapped
       addresses included, are answered ERR_RESET and writes are discarded.
     - The ring node sends every register again, so the copies equal what a
       ring read returns. With CAL_EN 1 calibration starts and clears both
       banks. With CAL_EN 0 the manual load builds taps from DG_SET and
       DT_SET.
   * - ring_rst_n alone
     - Ring registers and the status copy take their reset values, and
       ring_out carries idle words. The converter domains keep their copies,
       and data, estimates and calibration go on.
     - The ring node sends every register again, now at reset values. CAL_EN 0
       stops calibration, and the manual load returns the taps to identity. MU
       returns to 6 and SUB_EN to 1.

A handshake that a reset cuts short restarts from its idle state on both
sides. Where the converter reset cuts a configuration transfer, the request
is still high when the converter domains leave reset, and the engine
captures the ring's unchanged bundle once more. If a ring_clk edge has taken
the engine's acknowledge before the reset drops it, the ring ends the
handshake during the reset instead, and the converter domains run on the
reset values until the capture of the transfer that the ring starts when it
sees them leave reset.


7. Idle clock gating
====================

With adc_valid low and clk_smp running, the root gates stop the datapath,
clk_h and clk_q trees once their work is done. Each gate enable is an aon
flop, and no root gate takes a port directly. en_h and en_q are also masked by
the division phase, so they open only for the edges of their clock. The
activity count act_cnt (5 bits, aon) reloads to 31 on every edge at which
adc_valid is 1 and otherwise counts down to 0. The last valid word reaches the
estimate copy in the subtractor about 13 cycles after E0, so 31 cycles cover
the drain with margin. The conditions that hold each gate open are listed
below.

==========  ===================================================================================
Gate        Held open by
==========  ===================================================================================
always on   always (aon_en held at 1)
en_dp       reset, adc_valid, act_cnt != 0, configuration request, configuration hold, tap commit pending
en_h        reset, adc_valid, act_cnt != 0, configuration request, configuration hold
en_q        reset, adc_valid, act_cnt != 0, configuration request, configuration hold, engine busy
==========  ===================================================================================

The configuration request is the ring request synchronized into the aon
domain. The configuration hold keeps all three gates open for 8 aon cycles
after that request falls, so that the h and dp copies of MU and SUB_EN load.
The engine is busy while it clears, solves, builds, copies or commits taps,
acknowledges a configuration, or has a status change that the ring has not
yet captured in a snapshot. The last condition keeps the status copy in the
ring current when every gate has closed.

The first valid word after a gap is held by the always-on input register and
enters the datapath when the gate opens one edge later. The phase-group bit
and the NCO phase are always on, so the labels and the pilot phase survive any
gap. Idle standard-cell power must be at most 15% of the sustained run's at
SS, and is also reported at TT.


8. Sizing and RTL freeze
========================

NTAPS was set after the first synthesis and placement to the odd value from
3 to 7 whose placed count is nearest 50,000 standard cells, counted in the
placed and repaired database without tap, fill, decap and clock-tree cells.
The trial is listed below.

======  =================  ==================  ================
NTAPS   Synthesized cells  Synthesis area um2  Placed cells
======  =================  ==================  ================
5       61,655             12,254              68,962
3       54,967             11,268              60,115
======  =================  ==================  ================

Each pair of taps costs about 6,700 synthesized cells, so NTAPS = 7 would
place near 76,000. NTAPS is 3. The engine came out at about 16,400 cells
against the planned 8,000, because the configuration copy, the status
snapshot, the window sums and the integrators that the interface needs are
wide registers.

The RTL is frozen. Later RTL changes name their reason (a report, a review
finding or a failing test). At freeze the synthesized netlist holds 55,200
cells in 11,285 um2, of which the 12 macros take 3,767 um2. The floorplan
counts every flop at the size of its scan twin and sizes the core for 54%
starting utilization at 1.5:1. This gives a core of 183.98 x 122.58 um and a
die of 185.06 x 123.66 um, which are fixed values of the floorplan settings
from freeze on. A later netlist changes the starting utilization, not the
outline, and the floorplan stops above 60%.

Two changes followed the freeze, each for a review finding: the forwarded
hop clock (F1, three registers and a multiplexer) and the status copy's
clock request (F6, a comparison of the snapshot with the live status). The
netlist then holds 56,184 cells, and the starting utilization is 54.47%.


9. Floorplan
============

The die is a 1.5:1 rectangle, wide along the data flow. The sketch below
shows the planned arrangement.

::

    north  [ERR0]|ch|[ERR1]  [ACC0]|ch|[ACC1][ACC2]|ch|[ACC3]    demodulators 0..7 below the
                             [ACC4]|ch|[ACC5][ACC6]|ch|[ACC7]    accumulators, above the subtractor
    west   input | filter, lanes 0..3 | NCO | subtractor, gather | output          east
    south  [TAP0]|ch|[TAP1] tap copy | engine | ring node | test logic
           hop_clk, hop_idx, ring and scan pins along the south edge

The 1 GHz path runs west to east through a macro-free band in the middle of
the die. Its lanes are stacked north to south in the order of the pins, with
lane 0 at the north end on both the west and the east edge. clk_smp, rst_n and
adc_valid enter between lanes 1 and 2. The root gates sit at the centroid of
their sinks and are fed by a trunk from the clk_smp pin.

The macros have all signal pins on one edge (M4), so they stand in facing
pairs, one mirrored (MY) and one in R0, with the pins toward a channel between
them. Every channel beside a macro is at least 14 um wide, because narrower
rows beside a macro get no taps. The sizes that follow from this are listed
below.

=============================  ==================================  ================
Group                          Arrangement                         Size
=============================  ==================================  ================
accumulators                   two tiers of four, flush with the   94.9 x 43.7 um
                               north-east corner, two facing
                               pairs per tier
error table                    one facing pair, flush with the     30.7 x 42.0 um
                               north-west corner
tap banks                      one facing pair, south-west corner  43.3 x 6.0 um
=============================  ==================================  ================

The channels between facing macros are 16 um wide. The two accumulator tiers
stand 0.48 um apart, because abutting them left spacing faults at the clock
pins of the lower tier, and no row fits between them. The macro-free band
between the north macros and the south edge carries the 1 GHz path, and
the demodulators are placed between it and the accumulators.

Pins are placed by script on their edges, in lane order. There are 51 on the
west edge, 49 on the east edge and 60 on the south edge. On the frozen
outline that is an average pitch of 2.4 um on the west edge and 3.1 um on the
south edge.


10. Power grid
==============

Signals route on M1 to M7, and M8 and M9 carry only power. The grid consists
of M1 rails, M2 followpins, M5 and M6 straps, and an M8 and M9 mesh whose M9
straps are the supply pins of the block, joined by the SoC. The macros have
their power pins on M4 and are reached by M5 straps over them.

The 3% static IR-drop limit per rail is shared with the SoC. The block takes
1.5% from its M9 pins down, 9.45 mV at 0.63 V, at SS. The macro powers used
in the analysis are listed below.

=================  =====  ==============  ==============
Macro              Qty    Power, each     Power, total
=================  =====  ==============  ==============
fakeram7_128x64    8      1.2 mW          9.6 mW
fakeram7_256x32    2      1.5 mW          3.0 mW
fakeram7_64x28     2      0.8 mW          1.6 mW
total                                     14.2 mW
=================  =====  ==============  ==============

The straps are sized from the current. The workload draws about 39.9 mW at
SS, 63 mA per rail, of which the macros take 22.5 mA and the standard cells
about 2.1 uA/um2. The sizes are listed below.

=========  ==========  ==========  ==========================================
Layer      Width       Pitch       Purpose
=========  ==========  ==========  ==========================================
M1, M2     rail        row         cell supply (followpins)
M5         0.120 um    5.4 um      north-south over the rows; 1.08 um pitch
                                   over the macros, onto their M4 pins
M6         0.288 um    5.4 um      east-west, two pairs across each tap bank
M7         0.544 um    10.8 um     north-south, joins M6 to M8, 28 cuts each
M8         1.6 um      5.4 um      east-west mesh
M9         1.6 um      10.8 um     north-south, the block's supply pins
=========  ==========  ==========  ==========================================

A 0.288 um M6 strap (1.32 ohm/um) that carries the 11 uA/um of its 5.4 um
band over 5.4 um between M7 straps drops about 0.2 mV. The worst place is a
tap bank, whose 1.27 mA reaches the M7 straps through 3 um of M6 and 2.7 um of
M7, about 4 to 6 mV. The M7 straps take about 12% of the M7 tracks, which
leaves room for the 11.7% that signal routing uses. The sign-off run
measured 0.93% on VDD and 0.55% on VSS (run 05).

At 0.63 V the macros draw about 22.5 mA. The standard-cell power comes from
the activity of the sustained testbench run. SLVT is at most 32% of the
instances and LVT is unrestricted. LVT is the default, and SLVT is used only
where timing repair needs it.


11. Speed grade F1250
=====================

11.1 Targets
------------

F1250 pairs the block with a 5 GS/s converter: the same eight-way
interleave and four samples a cycle, with clk_smp at 1.25 GHz. It is a
drop-in for release 1.1 in the SoC and keeps release 1.1's function bit for
bit, the clip flags included. The requirements of the block hold with the
changes below and no others.

=========================================  ==============================  ==============================
Item                                       Release 1.1                     F1250
=========================================  ==============================  ==============================
clk_smp, clk_h, clk_q                      1.0, 2.0, 4.0 ns                0.8, 1.6, 3.2 ns
hop_clk at the pin                         4.0 ns, high 2.0 ns             3.2 ns, high 1.6 ns
Setup uncertainty, 3% of each period       30, 60, 120 ps                  24, 48, 96 ps
Throughput                                 4000 MS/s                       5000 MS/s
Macro power at SS                          1.2, 1.5, 0.8 mW                1.5, 1.875, 1.0 mW
=========================================  ==============================  ==============================

Unchanged: hold uncertainty 8 ps; SS 0.63 V 100 C with 5% OCV for setup,
hold at FF too; the port figures (converter data 450 ps in, 500 ps out to
the channelizer, hop_idx 1.8 ns at the pin, ring 4.5 ns); skew 80 ps within
each domain and over every crossing pair; insertion at most 350 ps on
clk_smp and 420 ps on the divided clocks; the loop limit of 14 clk_smp
cycles; the seven-cycle latency from adc to chz, since the SoC's
channelizer is not changed; the idle ratio of 15% at SS; SLVT at most 32% of
instances; the block's 1.5% share of static IR drop per rail; the outline
(185.06 x 123.66 um), the signal pins, their layers and order, and the M9
supply pins; both modes, eight scan chains in which every flop shifts, and
two copies on one ring. ring_clk and tst_clk stay at 100 MHz.

11.2 Starting point
-------------------

Release 1.1's sign-off at 1.0 GHz puts its worst paths in three places:

- clk_smp, the filter's partial products (u_fir.lane_tap to part_low, E2 to
  E3) at +45 ps, and tone stage 1 (u_fir.m1_grp to u_sub.i_high, E3 to E4)
  at +48 ps. With 30 ps of uncertainty that is about 925 ps of path
  including clock skew, against 776 ps at 800 ps: 149 ps, or 16%, too long
  in the cells that release 1.1 used (2.5% SLVT).
- clk_h, the demodulators' estimate update (u_demod2.in_e to est_q) at
  +229 ps of 2.0 ns: about 1711 ps of path against 1552 ps at 1.6 ns, 159 ps
  too long.
- clk_q, with hundreds of ps to spare at 4.0 ns.

The cells can give most of that back: an SLVT cell is about a fifth faster
than its LVT twin at SS, so 149 ps of a 925 ps path is in reach if most cells
on the few paths that miss become SLVT. Whether that holds after the clock
tree and routing, and what it costs in leakage, was measured before any
change to the RTL. Run 17 is release 1.1's RTL (ECO 1's sources without a
change) taken through the release flow and its settings, unchanged, with the
grade's constraints (commit c80761e). Its sign-off timing groups (slack,
electrical and clocks only) gave:

=========================  ========  ============================================  ==========
Group                      Slack     Worst path                                    Stage
=========================  ========  ============================================  ==========
clk_smp                    +18.0 ps  u_sub.q_low to q_sin                          tone, E5
clk_smp, 2nd and 3rd       +19.1 ps  u_fir.part_low to product                     E3 to E4
                           +23.3 ps  u_fir.m1_grp to u_sub.q_high                  E3 to E4
clk_h                      +65.9 ps  u_demod1.in_e to est_q                        estimate
clk_q                      +174.7    u_fir.commit_ack to u_tap_build.tapsets       taps
hop_clk (hop_idx)          +1026 ps  u_hop_seq.hop_idx to the pin                  port
ring bounds (max delay)    +590 ps   u_ring.cfg_bundle to u_engine.cfg             crossing
Hold, FF                   +8.3 ps
=========================  ========  ============================================  ==========

The layout flow's own timing ended at +12.0 ps setup and +8.3 ps hold. After
placement 14.9% of the instances were SLVT; the sizing before detailed
routing gave most of it back, and the routed layout holds 3,949 SLVT cells of
64,818 (6.1%). The clock report on its SS parasitics gave insertion of
311.0 ps on clk_smp, 304.7 ps on clk_h and 328.9 ps on clk_q, skew of
32.7 ps within clk_smp and 50.2 ps at most over a crossing pair, and hop_clk
high for 1531.8 ps and low for 1530.8 ps at SS. The power ratio check on the
same parasitics, with the bench at 800 ps, gave an idle ratio of 9.72% at SS
(2.02 of 20.79 mW) and 4.68% at TT (1.13 of 24.15 mW).

11.3 Budget by clock group
--------------------------

Each group's budget is its period less the setup uncertainty. The table
gives release 1.1's path, what the grade needs, run 17's slack and where
the difference comes from.

=====================  =========  ==========  ========  =========  ==========================================
Group                  Budget     1.1 path    Short by  Run 17     Taken from
=====================  =========  ==========  ========  =========  ==========================================
clk_smp datapath       776 ps     925 ps      149 ps    +18.0 ps   cells: SLVT on the paths that miss,
                                                                   after the tree (section 11.5)
clk_h demodulators     1552 ps    1711 ps     159 ps    +65.9 ps   cells, as above
clk_q engine           3104 ps    not taken   none      met        nothing
crossings, dp to dp    776 ps     in the      as their  in the     cells; see below for the budget of
dp to clk_h, clk_q     752, 704   groups      group     groups     each capture clock
ring to converter      800 ps     not taken   none      +590 ps    the bound becomes one clk_smp period
converter to ring      3200 ps    not taken   none      met        the bound becomes one clk_q period
hop_idx at the pin     1304 ps    not taken   none      +1026 ps   the 1.8 ns stands; hold needs delay cells
=====================  =========  ==========  ========  =========  ==========================================

"Not taken" marks a figure that release 1.1's records do not give; run 17
shows those groups with room at 800 ps.

A crossing is timed in the group of its capture clock, with that clock's
setup uncertainty. clk_h and clk_q rise with clk_smp, so a crossing between
clk_smp and a divided clock has one clk_smp period, 800 ps, between the
edges that face each other, and its budget is 776 ps into clk_smp, 752 ps
into clk_h and 704 ps into clk_q. A crossing between clk_h and clk_q has
1600 ps, and its budget is 1552 ps into clk_h and 1504 ps into clk_q. The
worst clk_q path of run 17, u_fir.commit_ack to u_tap_build.tapsets at
+174.7 ps, is such a crossing from the datapath, against 704 ps; the
engine's own paths have more room. There is no multicycle path, at either
grade.

The ring bounds keep their reasons (section 5.3) at the new periods. A
ring-to-converter path ends at a synchronizer's first stage or at the
configuration copy, which the engine loads two clk_smp edges after the
request, 1.6 ns at this grade, so 800 ps keeps the bundle ahead of its
request. A converter-to-ring path ends at a synchronizer or at the status
copy, which the ring loads two ring_clk edges (20 ns) after the request, so
one clk_q period, 3.2 ns, keeps the bundle well inside that.

11.4 What the RTL takes
-----------------------

The RTL takes nothing; the grade has no RTL patch. The reasons, against the
three changes that were open:

- Re-balancing within the seven datapath stages: the two worst clk_smp
  stages at 800 ps, tone stage 2 into q_sin (E5) and the products at E4,
  stand within 5 ps of each other in run 17, so moving logic from one into
  the other gains nothing, and the seven-cycle latency from adc to chz
  leaves no stage to add.
- A stage in the loop: the loop uses 10 of its 14 cycles (section 2.3), so a
  stage in the demodulator would fit, but clk_h met with +65.9 ps in run 17.
- Moving the group select earlier: the estimate copy that m1_grp selects
  for tone stage 1 could be chosen a stage earlier, which takes one 2:1
  multiplexer (about 15 ps at SS) off u_fir.m1_grp to u_sub.q_high. That
  path is 5 ps behind the worst, which it would not move.

An RTL change would also take the grade off release 1.1's proofs and
benches: with no patch, the grade's RTL is release 1.1's, its function is
1.1's bit for bit by construction, the model and vectors are release 1.1's,
and the locked bench and the clip cases run on the same text. If the
grade's sign-off misses clk_smp, the attempts, in order, are: a larger
SLVT share under the same policy (a smaller recovery margin and SLVT left
from placement on the worst stages); then the additions that join the two
partial products, which end the worst stages, are deferred into the sums
that follow them. The tone's q_low and q_high (E4) would reach tone stage
2 (E5) unjoined, and E6 would add four operands instead of two; the
filter's part_low and part_high (E3) would reach the tap sum (E5) through
E4 unjoined, and E5 would add twice as many operands. Each needs the
slack of its following stage read from the layout first, since it moves
an adder into it. The early group select saves one multiplexer on
m1_grp to q_high only, which is not the worst path, and is not among
them.

ECO 1's logic is taken as it is, not with the smaller fix for finding E1
(section 2.4 and the design review): the smaller fix, an acknowledge that
resets to 1, makes the engine drop a held request during a ring reset, so
the first status transfer after the reset starts at another time than in
release 1.1, and the grade would no longer be 1.1 bit for bit at the ring.
The fix would save logic on about 550 flops of the ring's status copy, but
no flop, and the grade's timing does not need the area.

11.5 What the cells take
------------------------

The threshold voltage is assigned by stage, on one criterion: a cell is
SLVT only while a setup path through it at SS would miss its margin in LVT.

=========================  ==========================================================================
Stage                      Threshold voltage
=========================  ==========================================================================
synthesis                  LVT only, as release 1.1
placement                  setup repair may swap cells on failing paths to SLVT (ideal clocks)
clock tree                 flops, clock gates and clock buffers stay LVT; the repair after the tree
                           sizes all cells together and may swap either way
hold repair, every stage   delay cells and hold buffers are LVT (run 17: all 3,674 hold buffers)
routing                    setup repair as after the tree
ECO stage (recovery)       every SLVT cell whose worst setup slack through it stays at or above the
                           recovery margin in LVT goes back to LVT, from the most slack to the least,
                           on the routed layout's extracted parasitics; a swap between twins moves no
                           cell and no wire, and only lowers hold risk
=========================  ==========================================================================

The flow reports the SLVT count, its share and the leakage of each flavor at
SS after each stage (reports/vt_STAGE.rpt). The recovery margin is 15 ps, about
2% of the clk_smp period: the trial of the recovery on run 17's routed layout
took 3,109 of the 3,944 SLVT cells that had 15 ps or more (of 3,949) back
to LVT, from 6.1% to 1.3% of the
instances, and left the worst slack as it was.

Leakage and the idle ratio: at SS an LVT cell of the block leaks about
10.7 nW on average and an SLVT cell about 40 nW (run 17). The kit's tables
give 6.3 to 6.4 times the LVT twin's leakage for every SLVT cell, so the
cells that became SLVT were smaller than the average, with LVT twins of
about 6.3 nW. Release 1.1 leaked 0.67 mW at SS
(2.5% SLVT) of its 1.69 mW idle and 16.35 mW full load, so its idle
dynamic power was about 1.02 mW and its full-load dynamic power about
15.7 mW. Both scale with the clock to 1.28 and 19.6 mW at 1.25 GHz. The
ratio is then (1.28 + L) / (19.6 + L) for a leakage L, which stays under 15%
for L up to 1.95 mW. At the 32% SLVT limit (about 20,700 cells) L is about
1.39 mW and the ratio 12.7% if the SLVT cells are as small as run 17's,
and L is about 1.88 mW and the ratio 14.6% if they are average cells, so the
SLVT limit and the idle ratio bind at about the same share. With the
recovery (L about 0.72 mW) the ratio is about 10%.

11.6 Floorplan and clock tree
-----------------------------

The outline, the macro places, the pins and the grid are release 1.1's. The
grade's netlist is larger by the cells that sizing and repair add at the
faster clock, so the starting utilization follows from the outline and is
reported by the floorplan check; the floorplan stops above 60% (section 8).
The clock tree is built as in release 1.1 (section 5.4), with LVT buffers on
M5 to M7. Run 17's insertion of 311 ps on clk_smp leaves 39 ps under the
350 ps limit. The 80 ps skew split of section 5.4 stands, since its shares
are fixed picoseconds and the 5% derate acts on branches of the same length.

11.7 Hold, pulse widths and the forwarded clock
-----------------------------------------------

Hold is repaired at FF against the same 10 ps flow margin. SLVT cells are
faster at FF too, so a short path that runs through SLVT cells loses hold
slack; the recovery gives cells back to LVT, which only adds hold slack, and
the hold buffers are LVT. Run 17 ended at +8.3 ps at FF.

hop_clk stays a register output, high for two clk_smp periods: 1.6 ns of
3.2 ns. hop_idx is launched by clk_q registers on the edge that hop_clk also
rises from, and is due 1.8 ns before the next hop_clk edge at the pin. That
leaves 3200 - 1800 - 96 = 1304 ps for the clock-to-output path, plus the lag
of the hop_clk pin behind the clk_q tree, since the output delay counts from
the pin (run 17: the pin at 428 to 495 ps against 329 ps of clk_q insertion,
about 100 ps more). Run 17 met it with +1026 ps. The hold check of hop_idx needs delay cells, as in release
1.1 (section 5.1). The tone generator samples an index that lasts a whole hop,
so the shorter hop_clk period does not change what it reads.

The clock figures of sections 5.1 and 6 and of the interface specification
scale with clk_smp at this grade, as listed below.

=====================================  ===============  ===============
Figure                                 Release 1.1      F1250
=====================================  ===============  ===============
hop_clk frequency                      250 MHz          312.5 MHz
hop_clk high, low                      2.0, 2.0 ns      1.6, 1.6 ns
hop_clk low time at the phase clear    1 to 4 ns        0.8 to 3.2 ns
clk_h and clk_q high                   0.5 ns           0.4 ns
=====================================  ===============  ===============

11.8 Latency and throughput
---------------------------

With no RTL change the datapath keeps its edges (section 2.2): seven clk_smp
cycles from adc to chz, 5.6 ns at this grade, and four samples a cycle,
5000 MS/s. The loop keeps its 10 cycles (section 2.3), 8.0 ns. The locked
testbench measures both at the grade's period.
