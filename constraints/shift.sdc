# ----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# ============================================================================
# Clock
# ============================================================================
create_clock -name clk -period 20.0 [get_ports clk]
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
# Test mode is held for the whole test, so the reset synchronizer is bypassed.
set_case_analysis 1 [get_ports scan_mode]
# Reset is not switched while the chains shift, so it is held inactive here.
set_case_analysis 1 [get_ports rst_n]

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

# Scan enable
# The tester switches scan_en at the falling edge of clk, so it is timed as a
# half-cycle path at every scan flip-flop, clock gate and SRAM enable.
set_input_delay {*}$outside -clock_fall -max 2.0 [get_ports scan_en]
set_input_delay {*}$outside -clock_fall -min 0.0 [get_ports scan_en]

# Scan chains
# The tester takes half the shift cycle at each scan port, and the chain end
# keeps the other half for its route along the strip.
set_input_delay  {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0  [get_ports {scan_out[*]}]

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
