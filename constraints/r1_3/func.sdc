# ----------------------------------------------------------------------------
# func.sdc : functional mode constraints of the 150 MHz grade
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
} else {
    # Until the tree is built, the clock pins see the slew planned for it.
    set_clock_transition 0.15 [get_clocks clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Mode
# ============================================================================
# Scan shift is off in operation, so the scan data inputs of the flip-flops,
# the test pins of the clock gates and the SRAM enable gating are inactive.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off in operation, so the reset synchronizer is in circuit.
set_case_analysis 0 [get_ports scan_mode]

# ============================================================================
# Drivers and loads
# ============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Feed input
set feed_inputs [get_ports {feed_in_valid feed_in_type feed_in_last feed_in_data[*]}]
set_input_delay  {*}$outside -max 2.9 $feed_inputs
set_input_delay  {*}$outside -min 0.0 $feed_inputs
set_output_delay {*}$outside -max 3.6 [get_ports feed_in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports feed_in_ready]

# Beam output
set beam_outputs [get_ports {beam_out_valid beam_out_type beam_out_last beam_out_beam[*] beam_out_data[*]}]
set_output_delay {*}$outside -max 2.9 $beam_outputs
set_output_delay {*}$outside -min 0.0 $beam_outputs
set_input_delay  {*}$outside -max 3.6 [get_ports beam_out_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports beam_out_ready]

# Scan ports
# The chains are idle in operation. The ports keep the 3.6 ns of the 137.5 MHz
# part, so that the chain ends stay timed in both modes.
set_input_delay  {*}$outside -max 3.6 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# ============================================================================
# Reset
# ============================================================================
# rst_n is asserted asynchronously and released through the two-stage
# synchronizer, so it has no clocked budget. The bound keeps the wire from the
# west pin to the clear pins of the synchronizer short.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports rst_n]
# Removal at the synchronizer is not checked against the port, because the
# release is resynchronized there.
set_false_path -hold -from [get_ports rst_n]
