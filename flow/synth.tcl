# ----------------------------------------------------------------------------
# synth.tcl : synthesis to the slow-corner cell library
# ----------------------------------------------------------------------------
yosys -import

source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir/reports

# ============================================================================
# Read
# ============================================================================
# Cells and SRAMs that the wrappers instantiate are black boxes here.
read_liberty -lib $stdcell_slow_lib
foreach lib $sram_slow_libs {
    read_liberty -lib $lib
}

read_slang --threads $::env(THREADS) --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# ============================================================================
# Generic synthesis
# ============================================================================
synth -top $design_name -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Flip-flops are named after the register bit that they hold.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ============================================================================
# Mapping
# ============================================================================
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $stdcell_slow_lib {*}$dont_use_args
opt

# Delay-oriented mapping without buffering. Fanout is left to repair_design,
# which sees the placement.
set abc_constraints $build_dir/abc.constr
set constraints_file [open $abc_constraints w]
puts $constraints_file "set_driving_cell $synth_driver_cell"
puts $constraints_file "set_load $synth_load_ff"
close $constraints_file

set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;upsize,-c,{D};dnsize,-c,{D}"
abc -liberty $stdcell_slow_lib -constr $abc_constraints -D $synth_abc_delay_ps \
    -script $abc_script {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge

# One tie cell for each tied pin, so that no tie exceeds the fanout limit
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ============================================================================
# Reports and netlist
# ============================================================================
set stat_libs [list -liberty $stdcell_slow_lib]
foreach lib $sram_slow_libs {
    lappend stat_libs -liberty $lib
}
tee -o $build_dir/reports/synth_check.rpt check -mapped
tee -o $build_dir/reports/synth_stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
