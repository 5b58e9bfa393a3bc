# Alkalurops-CAL ECO 2: a change after release 1.2, held to the block's own limits

include = "signoff/alkalurops_cal.limits.toml"
