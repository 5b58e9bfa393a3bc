# ----------------------------------------------------------------------------
# eco1_repair.tcl  ECO 1 repair calls with the router's own options
# ----------------------------------------------------------------------------

# laypnr may move placed cells in setup repair and pads hold on every end
# that meets its margin narrowly (RSZ-9495, 2770 ends and 1010 buffers on
# the 1.0 database). The ECO moves no cell of 1.0 and pads only the ends
# that miss the margin.
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
