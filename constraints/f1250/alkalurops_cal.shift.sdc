# ----------------------------------------------------------------------------
# alkalurops_cal.shift.sdc  Shift mode constraints of speed grade F1250
# ----------------------------------------------------------------------------

# Shift runs every flop on tst_clk at 100 MHz, and hop_clk follows tst_clk,
# in the grade as in release 1.1: no period, uncertainty or port budget of
# this mode depends on clk_smp. The grade therefore reads release 1.1's
# shift constraints as they stand.
source [file join [file dirname [info script]] .. alkalurops_cal.shift.sdc]
