# ----------------------------------------------------------------------------
# chukar_bfn.toml : sign-off configuration of the block
# ----------------------------------------------------------------------------
include = "signoff/chukar_bfn.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/chukar_bfn/1_synth.v"
odb   = "build/chukar_bfn/6_final.odb"
gds   = "build/chukar_bfn/6_final.gds"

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
