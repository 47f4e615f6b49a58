# ----------------------------------------------------------------------------
# level.tcl : shared stage script run for derivative W512
# ----------------------------------------------------------------------------
# The stage scripts of release 1.0 read their settings by name. This wrapper
# reads the level's settings after each shared settings file and prints
# each overlay in the log, so that the released scripts and their stamps
# stay as they are. The floorplan of W512 is a script of its own, since
# the west half of the macro rows moves and every pin comes from the 1.0
# abstract.
set level_settings flow/w512/settings.tcl
set level_shared_settings {
    flow/settings.tcl
    flow/backend_settings.tcl
    flow/r1_2/clock_settings.tcl
}
array set level_replace {
    flow/floorplan.tcl flow/w512/floorplan.tcl
}

# Settings
rename source ::level_source
proc source {args} {
    set result [uplevel 1 [list ::level_source {*}$args]]
    set file [lindex $args end]
    if {$file in $::level_shared_settings} {
        uplevel 1 [list ::level_source $::level_settings]
        puts "level W512: $::level_settings read over $file"
    }
    return $result
}

set stage_script $::env(STAGE_SCRIPT)
if {[info exists level_replace($stage_script)]} {
    set stage_script $level_replace($stage_script)
}
puts "level W512: $stage_script"
source $stage_script

# Steps of the level's own after the shared stage, on the design in memory
if {[info exists ::env(STAGE_AFTER)] && $::env(STAGE_AFTER) ne ""} {
    puts "level W512: $::env(STAGE_AFTER) after $stage_script"
    source $::env(STAGE_AFTER)
}
