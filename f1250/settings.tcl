# ----------------------------------------------------------------------------
# settings.tcl  Layout settings of speed grade F1250
# ----------------------------------------------------------------------------

# The flow reads release 1.0's settings first; the values below replace
# those of the same name for the grade, and every other setting stands.
