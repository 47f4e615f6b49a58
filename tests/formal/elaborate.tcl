# ----------------------------------------------------------------------------
# elaborate.tcl : W512 RTL elaborated for the port proofs
# ----------------------------------------------------------------------------
yosys -import

source flow/settings.tcl
source flow/w512/settings.tcl
set build_dir $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
file mkdir $build_dir

# ============================================================================
# Read
# ============================================================================
# As in synthesis, the cells and SRAMs that the wrappers instantiate are
# black boxes, which the miter later turns into enables and cut pins.
read_liberty -lib $stdcell_slow_lib
foreach lib $sram_slow_libs {
    read_liberty -lib $lib
}

read_slang --threads 1 --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# ============================================================================
# Processes
# ============================================================================
# Memories stay as they are, so that a mutation can name a write port.
yosys proc
yosys flatten
opt_clean

write_json $build_dir/design.json
