# ----------------------------------------------------------------------------
# alkalurops_cal_f1250.toml  Sign-off configuration of speed grade F1250
# ----------------------------------------------------------------------------

include = "signoff/alkalurops_cal_f1250.limits.toml"
design  = "designs/alkalurops_cal_f1250.json"

[files]
synth = "build/f1250/syn/alkalurops_cal.v"
def   = "build/f1250/pnr/final.def"
gds   = "build/f1250/pnr/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/f1250/alkalurops_cal.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/f1250/alkalurops_cal.shift.sdc"]

# ============================================================================
# Port budgets that the specification leaves to the test interface
# ============================================================================

# In functional mode scan_in reaches only the unused scan inputs of the
# chain heads, so its budget is nominal.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.1]

# Shift runs every flop on tst_clk at 100 MHz.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ============================================================================
# Memories
# ============================================================================

# The kit gives the views; the behavioural models are the project's own.
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "converter reset, asserted asynchronously and released through the always-on synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "ring reset, asserted asynchronously and released through the ring synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.cfg_req*"]
modes  = ["func"]
reason = "configuration request, a ring level that the always-on branch synchronizes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_engine.cfg_ack*", "u_engine.sts_req*", "u_resets.rst_*"]
modes  = ["func"]
reason = "configuration acknowledge, status request and converter reset, levels that the ring synchronizes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.sts_ack*"]
modes  = ["func"]
reason = "status acknowledge, a ring level that the engine synchronizes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_bundle*"]
modes  = ["func"]
reason = "configuration bundle, held from before the request until the acknowledge; the engine loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_engine.sts_bundle*"]
modes  = ["func"]
reason = "status bundle, held from before the request until the acknowledge; the ring loads it on the synchronized request"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, tst_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after the floorplan"

# ============================================================================
# Power
# ============================================================================

# The M9 straps are the block's supply pins, and the drop is fed over them.
[power]
workload = "test=workload"
