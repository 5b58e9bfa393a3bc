====================================================
Run 20: DRC draws on the F1250 grade's GDS
====================================================

The grade's GDS was built by ``make f1250-layout`` at commit 7d856bc; its
DEF and netlist have the SHA-256 sums of runs 18 and 19 (28fb77ed... and
6e0e5224...). The draws ran by the method of runs 13, 15 and 16: seeds were
screened by letting the sign-off command cut their windows and stopping it
before the deck ran, and the seed that added the most unchecked windows was
then run to the end as ``signoff run signoff/alkalurops_cal_f1250.toml
--only drc -j 4 --seed N --out DIR``, up to three side by side. A screened
seed is not counted as checked.

.. table:: Full draws of run 20, in the order chosen

   ===============  =============  =============  =======  ======
   Draw             Windows added  Stock markers  Minutes  Result
   ===============  =============  =============  =======  ======
   default (none)   50             45305          8.7      pass
   seed 18          43             47524          16.8     pass
   seed 98          33             46315          16.8     pass
   seed 230         25             48141          16.0     pass
   seed 957         20             45708          15.4     pass
   seed 8           14             45979          15.9     pass
   seed 16          9              45189          16.2     pass
   ===============  =============  =============  =======  ======

Every draw passed with no marker that the command judges; stock markers lie
in rules that stock blocks break too (12 to 15 in a draw), which the command
counts and does not judge. Minutes are wall time beside up to ten screening
runs.

Result
======

The seven draws checked 194 of the 247 windows; 53 stay unchecked and open.
``scripts/drc_windows.py --def build/f1250/pnr/final.def
runs/r20_drc_draws_f1250.json`` lists them. The 435 seeds that were only
screened (runs/r20_drc_screened_f1250.json), with the draws, offer every
window, so the remaining draws are known seeds; they were not run to the
end in this run. Seeds 137, 227 and 242 were started as the next draws and
had not ended when this record was written; they are not counted.

Both JSON files were written by ``scripts/drc_windows.py --json`` and name
that command in their first entry.
