# ----------------------------------------------------------------------------
# chukar_bfn_eco.toml : sign-off configuration of revision 1.1
# ----------------------------------------------------------------------------
include = ["signoff/chukar_bfn.limits.toml", "signoff/chukar_bfn_power.toml"]
name = "chukar_bfn_eco"
design = "eco/design.json"
patience = 4

# The patched netlist proves the equivalence, the metal ECO is signed off
[files]
synth = "build/eco/synth/1_synth.v"
odb   = "build/eco/7_metal_eco.odb"
gds   = "build/eco/7_metal_eco.gds"

# Only metal and via shapes may change
[frozen]
start  = "build/chukar_bfn/6_2_eco.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision 1.1 is a metal-only ECO on the spare cells of release 1.0"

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

# Hand-off views of revision 1.1, committed by make eco-views-commit
[[rebuilt]]
committed = "views/revision_1_1/chukar_bfn.lef"
built     = "build/eco/views/chukar_bfn.lef"

[[rebuilt]]
committed = "views/revision_1_1/chukar_bfn_*.lib"
built     = "build/eco/views/chukar_bfn_*.lib"

[[rebuilt]]
committed = "views/revision_1_1/chukar_bfn_*.sdc"
built     = "build/eco/views/chukar_bfn_*.sdc"

# Targets of the change. The bench fails on any beat 4 that differs from
# the model; its counts show that status packets were compared.
[[goal]]
figure = "bench_max_status_packets"
min = 1

[[goal]]
figure = "bench_max_status_beat4_wrong"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Worst slack of each mode and corner against release 1.0 (its sign-off
# figures in the build of runs/macro_gap.rst). The bound allows one
# picosecond, the resolution of the timing reports; the run record of
# revision 1.1 gives the cause of every change below it.
[[goal]]
figure = "setup_change_func_slow_1p08V_125C_ns"
value = "setup_slack_func_slow_1p08V_125C_ns - 0.053965"
min = -0.001

[[goal]]
figure = "hold_change_func_slow_1p08V_125C_ns"
value = "hold_slack_func_slow_1p08V_125C_ns - 0.188555"
min = -0.001

[[goal]]
figure = "setup_change_func_typ_1p20V_25C_ns"
value = "setup_slack_func_typ_1p20V_25C_ns - 1.455797"
min = -0.001

[[goal]]
figure = "hold_change_func_typ_1p20V_25C_ns"
value = "hold_slack_func_typ_1p20V_25C_ns - 0.117492"
min = -0.001

[[goal]]
figure = "setup_change_func_fast_1p32V_m40C_ns"
value = "setup_slack_func_fast_1p32V_m40C_ns - 1.841565"
min = -0.001

[[goal]]
figure = "hold_change_func_fast_1p32V_m40C_ns"
value = "hold_slack_func_fast_1p32V_m40C_ns - 0.047551"
min = -0.001

[[goal]]
figure = "setup_change_shift_slow_1p08V_125C_ns"
value = "setup_slack_shift_slow_1p08V_125C_ns - 2.222425"
min = -0.001

[[goal]]
figure = "hold_change_shift_slow_1p08V_125C_ns"
value = "hold_slack_shift_slow_1p08V_125C_ns - 0.188555"
min = -0.001

[[goal]]
figure = "setup_change_shift_typ_1p20V_25C_ns"
value = "setup_slack_shift_typ_1p20V_25C_ns - 4.407418"
min = -0.001

[[goal]]
figure = "hold_change_shift_typ_1p20V_25C_ns"
value = "hold_slack_shift_typ_1p20V_25C_ns - 0.117458"
min = -0.001

[[goal]]
figure = "setup_change_shift_fast_1p32V_m40C_ns"
value = "setup_slack_shift_fast_1p32V_m40C_ns - 5.685906"
min = -0.001

[[goal]]
figure = "hold_change_shift_fast_1p32V_m40C_ns"
value = "hold_slack_shift_fast_1p32V_m40C_ns - 0.047499"
min = -0.001
