# Alkalurops-CAL ECO 1: a change on the release 1.0 database, held to the block's own limits

include = "signoff/alkalurops_cal.limits.toml"
