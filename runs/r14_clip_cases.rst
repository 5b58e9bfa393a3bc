====================================
Run 14: clip clear cases of ECO 1
====================================

Release 1.1's testbench left five cases of the clip clear unsimulated, since
its twelve runs were taken. A directed testbench of its own,
tb/clip_cases_tb.sv, now runs them on the patched RTL. eco/04_tb_clip_cases.patch
adds it and its file list to the patched copy, and changes no file that the
sign-off bench reads, so release 1.1's sign-off inputs are unchanged. It runs
as ``make eco1-clip-cases``, one simulation a case, and CI runs it.

Method
======

Every word is valid, with constant lane levels, HOP_BASE at 0 and identity
taps, so that each phase's tone settles on its level and a residual clip can
be placed in a chosen phase. The SUB_EN of each output word is read from the
word itself (with SUB_EN 0 the output equals the input), so word W is seen at
the ports when the transfer that carries the clear also changes SUB_EN. Each
read of CLIP is compared exactly with the flags expected from the words seen,
and the first mismatch stops the run.

Results
=======

The cases below ran at commit b19d3e8, on four threads.

.. table:: Clip clear cases

   ==============  ======  =====================================================  ======
   Case            Trials  What is checked                                        Result
   ==============  ======  =====================================================  ======
   several_clears  6       two requests and a SUB_EN change in one transfer,      pass
                           both SUB_EN directions, one clear at word W, a clip
                           after it kept through a later transfer
   ring_reset      20      ring reset 1.3 to 92.8 ns after the request; 13        pass
                           trials captured (clear acts), 7 dropped (flags kept)
   conv_reset      16      converter reset 0.7 to 60.7 ns after the request;      pass
                           the first placeable clip after the release is kept
   read_bound      12      CLIP read 32 ring_clk cycles after the RSTAT header    pass
                           that shows CFG_BUSY = 0, six with every gate closed
   write_on_start  6       a write of 1 to CLIP_CLR on the ring_clk edge that     pass
                           starts a transfer; the next transfer clears
   ==============  ======  =====================================================  ======

All five cases together take under three seconds of wall time.

Planted faults
==============

Ten variants of the patched RTL, each with one fault, were run through all
five cases in a scratch folder. They are not part of the repository.

.. table:: Planted faults

   ==========================================  ================================  ==========================================
   Fault                                       Failed by                         First failing line
   ==========================================  ================================  ==========================================
   request not cleared at transfer start       several_clears, conv_reset        CLIP reads 0000, ff expected
   clear one clk_smp edge late                 several_clears, write_on_start    CLIP reads 00fd, ff expected
   clear one clk_smp edge early                several_clears, write_on_start    CLIP reads 0080, 00 expected
   pending request survives a ring reset       ring_reset                        CLIP reads 0000 ... ff expected
   ring arms the clear again after rst_n       conv_reset                        CLIP reads 0000, 01 expected
   clear waits for a valid word (finding E3)   read_bound                        CLIP reads 00ff ... 0000 expected
   transfer start wins over the write (E2)     write_on_start                    CLIP reads 00ff, 00 expected
   starting transfer takes the request         write_on_start                    CLIP reads 00ff, 00 expected
   clear not repeated after rst_n (E5)         none                              
   starting and next transfer both clear       none                              
   ==========================================  ================================  ==========================================

Two faults pass every case. After a converter reset the flags are 0 and no
accepted word can clip until the tone estimates have settled again, so the
first clip that the testbench can place lies 32 to 62 words after the first
accepted word, and a clear that is not repeated cannot be told apart at the
ports. A second clear about 60 ns after the first removes nothing that the
first left, and no read fits between them within the read bound.

Limits and findings
===================

- write_on_start times its write from read-only probes of RTL names (the
  acknowledge synchronizer and the ring's transfer start), so it runs on the
  RTL and not on a netlist.
- A clear alone has no time at the ports. Word W is seen only when the same
  transfer changes SUB_EN.
- With two ring frames a write, three writes fit between two transfer
  starts, so several_clears carries at most two requests a transfer.
- After rst_n ends the converter domains ran on the reset values for 31
  clk_smp cycles before the capture of the transfer that follows, so a word
  accepted then leaves with SUB_EN = 1 whatever CTRL holds. The transfer
  section of the interface specification said that the copies always equal
  a ring read. This is finding E8 of the design review, now stated in the
  interface specification, section 6.
- Whether a write of 0 to CLIP_CLR cancels a pending request was not
  specified. The RTL keeps the request (finding E9), and the interface
  specification now states it. A sixth case, zero_write, was added after
  this run and passes on the same patched RTL in six trials. It writes 1 and
  then 0 to CLIP_CLR while the transfer before the one that carries them
  runs, and checks that the clear acts at word W and that a later clip is
  kept through a later write of 0. The write of 0 reaches the ring
  three ring_clk cycles after that transfer starts, so the request is held
  pending by timing alone.
  In a copy of the patched RTL in which a write of 0 to CLIP_CLR cancels the
  request, zero_write failed in its first trial (``CLIP reads 00ff, 00
  expected``) and several_clears passed, so only the new case tells the two
  apart.
- Three weaknesses of these cases were found by reading the testbench after
  zero_write was added, and no case was changed for them. In zero_write the
  write of SUB_EN reaches the ring five ring_clk cycles after the transfer
  in flight starts, one cycle of margin before that transfer ends, so a
  ring that ran a little faster against the converter clock would move
  SUB_EN, and with it the check at word W, to a later transfer. zero_write's
  trials with SUB_EN rising place no clips around word W, so they show that
  the clear acted (CLIP reads 00 after it) but not at which word. In
  several_clears' trials with SUB_EN rising the words after the clear clip
  in every phase, so CLIP reads ff before the clip of the step "clip after
  the clear and a later transfer", and that step cannot fail there: a run
  of several_clears alone at commit fcf84bf printed ``CLIP reads ff`` after
  the clear and after that step in each of its three trials with SUB_EN
  rising, and 00 then 20 or 02 in those with SUB_EN falling.
