=====================================
Run 01: trial synthesis and NTAPS
=====================================

The first synthesis and placement were made at NTAPS = 5 to size the
filter against the planned 50,000 placed instances.

.. table:: Cell counts by NTAPS

   ======  ===================  ==================  =====================
   NTAPS   Synthesized cells    Synthesis area um2  Placed cells
   ======  ===================  ==================  =====================
   5       61,655               12,254              68,962 (+3,197 taps)
   3       54,967               11,268              not placed at decision
   ======  ===================  ==================  =====================

Placed cells count the standard cells in the placed and repaired database
without tap, fill, decap and clock-tree cells. Placement added about 7,300
cells to the NTAPS = 5 netlist (scan-shift hold buffers, repair buffers and
the scan-enable tree). Each pair of taps costs about 6,700 synthesized
cells, so NTAPS = 3 is expected near 62,000 placed and NTAPS = 7 near
76,000. NTAPS = 3 is nearest 50,000 and was chosen. The engine came out at
about 16,400 cells against the planned 8,000, mostly because of the
configuration copy, the status snapshot, the window sums and the
integrators, which the interface requires.

Inputs: synthesized netlist of commit ad76086 plus the engine (NTAPS = 5),
and the same RTL with NTAPS = 3. Placement by the flow of commit 177fba6.
