# ----------------------------------------------------------------------------
# chukar_bfn_w512.toml : sign-off configuration of derivative W512
# ----------------------------------------------------------------------------
include = ["signoff/chukar_bfn_w512.limits.toml", "signoff/chukar_bfn_w512_power.toml"]
name = "chukar_bfn_w512"
design = "w512/design.json"
patience = 4

[files]
synth = "build/w512/1_synth.v"
odb   = "build/w512/6_3_eco.odb"
gds   = "build/w512/6_3_eco.gds"

# The LEF of W512 takes the place of 1.2 on the same chip, so the outline
# and every pin stay those of release 1.0.
[frozen]
start  = "build/chukar_bfn/6_2_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "W512 replaces revision 1.2 on the same chip, in the outline, ports, pin shapes and pin order of release 1.0"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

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

# Hand-off views of W512, committed by make w512-views-commit
[[rebuilt]]
committed = "views/w512/chukar_bfn.lef"
built     = "build/w512/views/chukar_bfn.lef"

[[rebuilt]]
committed = "views/w512/chukar_bfn_*.lib"
built     = "build/w512/views/chukar_bfn_*.lib"

[[rebuilt]]
committed = "views/w512/chukar_bfn_*.sdc"
built     = "build/w512/views/chukar_bfn_*.sdc"

# The function of revision 1.1
[[goal]]
figure = "bench_max_status_packets"
min = 1

[[goal]]
figure = "bench_max_status_beat4_wrong"
max = 0

# Targets of W512: clock network and total power at the W512 workload in
# its window, and functional setup at slow of at least 0.05 ns. Arrival
# figures come from make w512-figures.
[[goal]]
figure = "clock_power_mw"
max = 8.5

[[goal]]
figure = "power_mw"
max = 70.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.05

# Power activity: the W512 workload over its measured frames, without the
# weight load ahead of them
[power]
workload = "test=workload_w512"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
