# ----------------------------------------------------------------------------
# stage.tcl : shared stage script run for the 150 MHz grade
# ----------------------------------------------------------------------------
# The stage scripts of release 1.0 read their settings and the functional
# constraints by name. Under this wrapper the grade's settings are read after
# each shared settings file, and the grade's constraints replace the
# 137.5 MHz ones, so that the shared scripts stay as released.
set grade_settings flow/r1_3/settings.tcl
set grade_sdc      constraints/r1_3/func.sdc
set grade_shared_settings {
    flow/settings.tcl
    flow/backend_settings.tcl
    flow/r1_2/clock_settings.tcl
}

# Settings
rename source ::grade_source
proc source {args} {
    set result [uplevel 1 [list ::grade_source {*}$args]]
    if {[lindex $args end] in $::grade_shared_settings} {
        uplevel 1 [list ::grade_source $::grade_settings]
    }
    return $result
}

# Constraints
if {[info commands read_sdc] ne ""} {
    rename read_sdc ::grade_read_sdc
    proc read_sdc {args} {
        set args [lmap arg $args {expr {$arg eq "constraints/func.sdc" ? $::grade_sdc : $arg}}]
        uplevel 1 [list ::grade_read_sdc {*}$args]
    }
}

puts "grade: $::env(STAGE_SCRIPT) with $grade_settings and $grade_sdc"
source $::env(STAGE_SCRIPT)

# Steps of the grade's own after the shared stage, on the design in memory
if {[info exists ::env(STAGE_AFTER)] && $::env(STAGE_AFTER) ne ""} {
    source $::env(STAGE_AFTER)
}
