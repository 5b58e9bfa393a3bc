===================================================================
Run 30: release 1.3.2, a converter reset that cuts a transfer
===================================================================

Release 1.3.2 keeps release 1.3's two layouts and RTL. The specification
(section 6) and the interface specification (section 7) now state both
outcomes of a converter reset that cuts a configuration transfer. This run
holds a probe of the two outcomes in the clip cases testbench, made in the
working copy, and the release run from a fresh clone of commit 3c5dd0d.

1. The two outcomes
===================

The engine's acknowledge (cal_engine.sv, cfg_ack) is a clk_q register. The
converter reset reaches it through the reset synchronizer, the release
sequencer's flop and the clk_q domain reset flop, so it stays up for
several clk_smp cycles after rst_n falls. cal_ring.sv drops cfg_req on the
synchronized acknowledge (cfg_ack_ring) whatever the converter reset does,
and sets cfg_dirty while the converter is not ready, so a transfer starts
again when the ring sees the converter domains leave reset. This was taken
from reading the RTL. Whether the request is still high at the release
therefore depends on whether a ring_clk edge takes the acknowledge before
the reset drops it.

The conv_reset case of the clip cases testbench (release 1.3.2's copy,
build/eco2/src, and the grade's 800 ps copy) asserts the converter reset
at 16 times, 0.7 to 60.7 ns after the clear request. A scratch copy of the
testbench, not committed, had these four lines added before its
``endmodule`` and was run with seed 1 and ``+case=conv_reset``::

   always @(negedge dut.cfg_req) if (dut.rst_any) $display("PROBE %0t request fell during converter reset (ring took the acknowledge)", $time);
   always @(negedge dut.rst_any) $display("PROBE %0t converter domains leave reset: cfg_req=%0b cfg_ack=%0b", $time, dut.cfg_req, dut.cfg_ack);
   always @(posedge dut.rst_any) $display("PROBE %0t converter reset seen: cfg_req=%0b cfg_ack=%0b", $time, dut.cfg_req, dut.cfg_ack);
   always @(posedge dut.cfg_ack) $display("PROBE %0t engine capture (cfg_ack rises) rst_any=%0b", $time, dut.rst_any);

rst_any is the combined converter reset that the ring sees; it falls when
the last converter domain leaves reset. Both copies passed the case (16
trials each), and the probe lines gave:

.. table:: conv_reset trials, by delay of the reset after the clear request

   ==============  ============================  ===================  ==================  =====================
   Delay (ns)      Request at the release         Capture after the    First clip (words   First clip (words
                                                  release (ns)         after the first     after the first
                                                                       accepted), 1.0 ns   accepted), 800 ps
   ==============  ============================  ===================  ==================  =====================
   0.7 to 12.7     high; the same bundle again    2 to 3               32 to 34            32 to 34
   16.7 to 36.7    low; fell during the reset     28 to 31             59 to 62            63 to 70
   40.7 to 60.7    low; transfer ended before     28 to 32             59 to 62            63 to 70
   ==============  ============================  ===================  ==================  =====================

So the trials hold both outcomes at both periods, and the case's checks
(the first clip that the ports can place after the reset stays in CLIP,
and a later transfer does not remove it) pass in both. In the second
group the converter domains ran on the reset values until the transfer
that the ring started after the release was captured, as the documents
now say. The probe asserts nothing and is not a check of the project; no
committed check asserts which outcome a trial takes. The first-clip bound
at 800 ps (up to 70 words) is wider than run 14's 32 to 62 at 1.0 ns, and
the README gives both.

2. Changes
==========

The specification, section 6, adds the outcome in which the ring ends the
handshake during the reset. The interface specification, section 7, gives
both outcomes in the rows "Converter reset during a transfer" and
"Converter reset during a transfer that carries a clear"; the design
review's entry E5 states its fix in the same terms. The integration notes
have a paragraph for release 1.3.2. eco/eco2/07 changes only the comment
above conv_reset_trial in release 1.3's copy of the clip cases testbench;
``make eco2-clip-cases`` passed all six cases at 1.0 ns and 800 ps in the
working copy, and the patch applies to release 1.1's sources for
eco2-before. No RTL, model or layout script changed.

3. Release run
==============

``make -j2 signoff`` was run once, in one command, from a fresh clone of
commit 3c5dd0d with an empty build folder, on a machine new to the project
(15 cores, 47 GB). It built releases 1.0, 1.1 and the F1250 grade to their
routed databases, ran ECO 2 on 1.1's and on the grade's, signed off both
ECO 2 layouts at the release bars, ran the own checks on their layouts and
parasitics, and built and checked both hand-off folders. It ended without
error after 5,908 seconds (98 minutes, against run 28's 47 on the earlier
machine; the cause was not looked into), with a peak resident size of
11.9 GB for one process, and its log was searched for every PASS, FAIL,
ERROR and warning line and read around them.

::

   SIGNOFF PASS alkalurops_cal_f1250_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS alkalurops_cal_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each was run with --release. Lock passed 3 of 3 items at 1.0 GHz and 2 of
2 on the grade, record 21 of 21 in each against runs/signoff.csv, drc 3 of
3 with no judged marker in the default draw (47,294 and 48,616 stock
markers), lvs 7 of 7. Setup +45.1 and +16.9 ps, hold +8.9 and +4.1 ps,
coverage 97.2% of lines and 96.0% of branches, mutants 90% of all and 90%
of control: the figures of runs 26 and 28.

.. table:: Layouts of run 30

   ===============  ===========  ===========  ===================================
   Layout           DEF          Netlist      Equal to
   ===============  ===========  ===========  ===================================
   1.0              facd29c9...  007a32bc...  runs 08, 09, 12, 19, 23, 26 and 28
   1.1 (ECO 1)      7ace8af3...  f7e78c89...  runs 11, 12, 19, 23, 26 and 28
   F1250 (1.2)      28fb77ed...  6e0e5224...  runs 18, 19, 23, 26 and 28
   1.3, 1.0 GHz     3f9fea91...  c9e9ebcf...  runs 24, 26 and 28
   1.3, F1250       c34a2da1...  8b4fd804...  runs 24, 26 and 28
   ===============  ===========  ===========  ===================================

Every own check and hand-off check passed with run 28's figures: four-state
runs on the RTL with no unknown, 8 scan chains of 9,946 flops with none
broken, insertion 340.2 and 311.5 ps at SS, skew within a domain 55.8 and
37.6 ps, figure 1 48.5 and 50.6 ps, hop_clk 1930.8 / 1930.0 and 1531.7 /
1530.8 ps, idle to full-load power 10.31% / 4.93% and 8.90% / 4.55% (SS /
TT), SLVT share 2.5% and 1.3%, clock reports with 0 failed checks, the six
clip cases passing at 1.0 ns and 800 ps, and the abstracts equal to 1.1's
and to 1.3's at 1.0 GHz in outline, 162 pins and obstructions. DRC beyond
the default draw of 50 windows was not run here.

4. CI
=====

.ci/run from a fresh clone of 3c5dd0d with HOME unset (``env -u HOME bash
.ci/run``) passed in 1,352 seconds on the 15 idle cores of the machine of
the release run; at c3ab9a7, on run 28's machine, it had taken 540 s.
