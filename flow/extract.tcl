# ----------------------------------------------------------------------------
# extract.tcl : parasitics of one corner from a routed database
# ----------------------------------------------------------------------------
source flow/settings.tcl
source flow/backend_settings.tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)
set source    [expr {[info exists ::env(EXTRACT_SOURCE)] ? $::env(EXTRACT_SOURCE) : "6_final"}]
set spef_dir  [expr {[info exists ::env(EXTRACT_DIR)] ? $::env(EXTRACT_DIR) : "$build_dir/extract"}]
file mkdir $spef_dir
set_thread_count $::env(THREADS)

# The kit's extraction rules hold one nominal model, so the typical corner
# takes it unscaled where the settings give no scale of their own.
if {![info exists rc_scale(typ)]} {
    set rc_scale(typ) 1.00
}
if {![info exists rc_scale($corner)]} {
    error "extract: no RC scale for corner $corner"
}

# ============================================================================
# Read
# ============================================================================
read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_db $build_dir/$source.odb

# ============================================================================
# Extraction
# ============================================================================
# Capacitance is scaled to the corner and resistance kept at its nominal
# value, as for the estimates before extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
adjust_rc -res_factor 1.0 -cc_factor $rc_scale($corner) -gndc_factor $rc_scale($corner)

set spef      $spef_dir/${design_name}_$corner.spef
set unstamped $spef.tmp
write_spef $unstamped

# ============================================================================
# Header
# ============================================================================
# The writer stamps the date, which would make two extractions of one
# database differ. The stamp is dropped and the generator named instead.
set input  [open $unstamped r]
set output [open $spef w]
fconfigure $input  -buffersize 1048576
fconfigure $output -buffersize 1048576
puts $output "// [file tail $spef] : $corner parasitics of $source, written by flow/extract.tcl"
puts $output "// Capacitance scale $rc_scale($corner) on the kit's nominal extraction rules"
while {[gets $input line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    }
    puts $output $line
}
close $input
close $output
file delete $unstamped
puts "extract: $spef"
