# ----------------------------------------------------------------------------
# chukar_bfn_r1_4.toml : sign-off configuration of revision 1.4
# ----------------------------------------------------------------------------
include = ["signoff/chukar_bfn_r1_4.limits.toml", "signoff/chukar_bfn_r1_4_power.toml"]
name = "chukar_bfn_r1_4"
design = "eco/design.json"
patience = 4

[files]
synth = "build/r1_4/1_synth.v"
odb   = "build/r1_4/6_4_eco.odb"
gds   = "build/r1_4/6_4_eco.gds"

# The neighbours keep their connections to release 1.0: the same ports in
# the same order on each edge. The outline is lower, so the north pins move
# down with the edge and the west pins into the lower band.
[frozen]
start  = "build/chukar_bfn/6_2_eco.odb"
keep   = ["ports", "pin_order"]
reason = "revision 1.4 is the 1.2 netlist in a lower outline behind the ports and pin order of release 1.0"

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

# Hand-off views of revision 1.4, committed by make r1-4-views-commit
[[rebuilt]]
committed = "views/revision_1_4/chukar_bfn.lef"
built     = "build/r1_4/views/chukar_bfn.lef"

[[rebuilt]]
committed = "views/revision_1_4/chukar_bfn_*.lib"
built     = "build/r1_4/views/chukar_bfn_*.lib"

[[rebuilt]]
committed = "views/revision_1_4/chukar_bfn_*.sdc"
built     = "build/r1_4/views/chukar_bfn_*.sdc"

# The function of revision 1.1
[[goal]]
figure = "bench_max_status_packets"
min = 1

[[goal]]
figure = "bench_max_status_beat4_wrong"
max = 0

# Targets of revision 1.4: clock network and total power at the workload,
# and functional setup at slow of at least 0.05 ns. Arrival figures come
# from make r1-4-figures.
[[goal]]
figure = "clock_power_mw"
max = 8.0

[[goal]]
figure = "power_mw"
max = 62.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05
