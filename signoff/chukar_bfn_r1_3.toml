# ----------------------------------------------------------------------------
# chukar_bfn_r1_3.toml : sign-off configuration of revision 1.3
# ----------------------------------------------------------------------------
include = ["signoff/chukar_bfn_r1_3.limits.toml", "signoff/chukar_bfn_power.toml"]
name = "chukar_bfn_r1_3"
design = "grade/design.json"
patience = 4

[files]
synth = "build/r1_3/1_synth.v"
odb   = "build/r1_3/6_3_eco.odb"
gds   = "build/r1_3/6_3_eco.gds"

# The chip's view of release 1.0 stays, so that the new abstract drops in.
# Cells, tree and wiring are new.
[frozen]
start  = "build/chukar_bfn/6_2_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision 1.3 is a faster implementation behind the outline, ports and pins of release 1.0"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/r1_3/func.sdc"]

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

# Hand-off views of revision 1.3, committed by make r1-3-views-commit
[[rebuilt]]
committed = "views/revision_1_3/chukar_bfn.lef"
built     = "build/r1_3/views/chukar_bfn.lef"

[[rebuilt]]
committed = "views/revision_1_3/chukar_bfn_*.lib"
built     = "build/r1_3/views/chukar_bfn_*.lib"

[[rebuilt]]
committed = "views/revision_1_3/chukar_bfn_*.sdc"
built     = "build/r1_3/views/chukar_bfn_*.sdc"

# The function of revision 1.1
[[goal]]
figure = "bench_max_status_packets"
min = 1

[[goal]]
figure = "bench_max_status_beat4_wrong"
max = 0

# Targets of revision 1.3: clock network and total power at the workload
[[goal]]
figure = "clock_power_mw"
max = 9.0

[[goal]]
figure = "power_mw"
max = 69.8
