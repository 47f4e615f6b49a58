# ----------------------------------------------------------------------------
# level.tcl : shared stage script run for revision 1.4
# ----------------------------------------------------------------------------
# The stage scripts of release 1.0 read their settings by name. This wrapper
# reads the level's settings after each shared settings file and prints
# each overlay in the log, so that the released scripts and their stamps
# stay as they are. A stage with a step of the level's own runs it after
# the shared stage, on the design in memory.
set level_settings flow/r1_4/settings.tcl
set level_shared_settings {
    flow/settings.tcl
    flow/backend_settings.tcl
    flow/r1_2/clock_settings.tcl
}
array set level_after {
    flow/floorplan.tcl flow/r1_4/floorplan.tcl
}

# Settings
rename source ::level_source
proc source {args} {
    set result [uplevel 1 [list ::level_source {*}$args]]
    set file [lindex $args end]
    if {$file in $::level_shared_settings} {
        uplevel 1 [list ::level_source $::level_settings]
        puts "level 1.4: $::level_settings read over $file"
    }
    return $result
}

puts "level 1.4: $::env(STAGE_SCRIPT)"
source $::env(STAGE_SCRIPT)

# Steps of the level's own
set stage_script $::env(STAGE_SCRIPT)
if {[info exists level_after($stage_script)]} {
    puts "level 1.4: $level_after($stage_script) after $stage_script"
    source $level_after($stage_script)
}
if {[info exists ::env(STAGE_AFTER)] && $::env(STAGE_AFTER) ne ""} {
    puts "level 1.4: $::env(STAGE_AFTER) after $stage_script"
    source $::env(STAGE_AFTER)
}
