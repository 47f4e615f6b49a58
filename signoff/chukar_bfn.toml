# ----------------------------------------------------------------------------
# chukar_bfn.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = ["signoff/chukar_bfn.limits.toml", "signoff/chukar_bfn_power.toml"]
design = "design.json"
patience = 4

# The database signed off; earlier ones are timed alone for comparison with
# the flow (-D database=5_route)
[vars]
database = "6_2_eco"

[files]
synth = "build/chukar_bfn/1_synth.v"
odb   = "build/chukar_bfn/$database.odb"
gds   = "build/chukar_bfn/6_2_eco.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan added by the flow
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in at the floorplan and stitched after global placement"

# Reset entry
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous assertion, release through the two-stage synchronizer"

# Port budgets the specification sets beside the locked ones: scan ports at
# half the shift cycle, scan_en from the falling edge, and the functional
# ports in shift mode at their functional budgets.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "feed_in_ready"
modes = ["shift"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "beam_out_ready"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "feed_in_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = "beam_out_*"
modes = ["shift"]
output_ns = [0.0, 2.9]

# Hand-off views, committed by make views-commit
[[rebuilt]]
committed = "views/chukar_bfn.lef"
built     = "build/chukar_bfn/views/chukar_bfn.lef"

[[rebuilt]]
committed = "views/chukar_bfn_*.lib"
built     = "build/chukar_bfn/views/chukar_bfn_*.lib"

[[rebuilt]]
committed = "views/chukar_bfn_*.sdc"
built     = "build/chukar_bfn/views/chukar_bfn_*.sdc"
