# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of speed grade F1250
# ----------------------------------------------------------------------------

# The flow reads release 1.0's settings first; the values below replace
# those of the same name for the grade, and every other setting stands.

# ------------------------------------------------------- Threshold voltage ---
# SLVT only where a setup path would miss in LVT (plan, section 11.5). Hold
# buffers and hold sizing stay LVT, every stage reports its share and
# leakage, and the ECO stage gives back SLVT cells that keep 15 ps in LVT.
set hold_dont_use        {*_ASAP7_75t_SL}
set vt_report            1
set vt_recover_margin    15.0
