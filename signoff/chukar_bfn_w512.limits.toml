# Chukar-BFN limits of the W512 derivative, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3.0                # static drop per rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 stays with the chip

# Core clock in operation, scan shift clock in test
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

# Ready signals
[[timing.port]]
name = "feed_in_ready"
modes = ["func"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "beam_out_ready"
modes = ["func"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 15

# Feed input and beam output
[[timing.port]]
name = "feed_in_*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "beam_out_*"
modes = ["func"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

# Every other port, in both modes
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# Sustained workload across beam boundaries: the W512 workload of 512-word
# lists, and every other run that measures a workload (the 1.0 workload)
[[goal]]
figure = "bench_groups_per_cycle"
min = 0.97

[[goal]]
figure = "bench_min_groups_per_cycle"
min = 0.97

# Outline of RTL freeze, 3,191.04 x 714.42 um
[[goal]]
figure = "die_area_um2"
max = 2279800
