# ----------------------------------------------------------------------------
# scan_stitch.tcl : stitch scan flip-flops into chains by location
# ----------------------------------------------------------------------------

set scan_block  [ord::get_db_block]
set chain_count 8
if {![info exists ::scan_chain_file]} {
  set ::scan_chain_file [file normalize [file join [file dirname [info script]] .. build chukar_bfn scan_chains.txt]]
}

# Bus ports are named scan_in[0] or, from a netlist with split ports, scan_in\[0\]
proc scan_port {block name index} {
  foreach candidate [list "$name\[$index\]" "$name\\\[$index\\\]"] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan_stitch: port $name\[$index\] not found"
}

proc scan_port_y {bterm default} {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    return $default
  }
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops and their places
set reset_net [[$scan_block findBTerm rst_n] getNet]
set flops {}
foreach inst [$scan_block getInsts] {
  if {![regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  if {[[$inst findITerm RESET_B] getNet] eq $reset_net} {
    error "scan_stitch: [$inst getName] is a reset synchronizer stage"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch: only $flop_count scan flip-flops"
}

# Chains by the height of their pins, lowest first
set chain_keys {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_y  [scan_port_y [scan_port $scan_block scan_in $chain] $chain]
  set out_y [scan_port_y [scan_port $scan_block scan_out $chain] $chain]
  lappend chain_keys [list $chain [expr {$in_y + $out_y}] [expr {$in_y > $out_y}]]
}
set chain_keys [lsort -integer -index 1 $chain_keys]

# Band order
# The flops are cut into eight bands by y, one per chain, with equal counts.
# Each chain runs east along one half of its band and back west along the
# other, so that both of its ends lie at the west edge beside its pins.
set flops [lsort -integer -index 2 $flops]
set base  [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set start 0
array unset chain_order
for {set band 0} {$band < $chain_count} {incr band} {
  lassign [lindex $chain_keys $band] chain key start_high
  set size  [expr {$base + ($band < $extra)}]
  set group [lrange $flops $start [expr {$start + $size - 1}]]
  incr start $size
  set half  [expr {($size + 1) / 2}]
  set low   [lrange $group 0 [expr {$half - 1}]]
  set high  [lrange $group $half end]
  if {$start_high} {
    set path [concat [lsort -integer -index 1 $high] [lsort -integer -decreasing -index 1 $low]]
  } else {
    set path [concat [lsort -integer -index 1 $low] [lsort -integer -decreasing -index 1 $high]]
  }
  set chain_order($chain) $path
}

# Stitching
set chain_stream [open $::scan_chain_file w]
puts $chain_stream "# chain position instance"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_bterm [scan_port $scan_block scan_in $chain]
  set previous [$in_bterm getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $scan_block [$in_bterm getName]]
    $in_bterm connect $previous
  }
  set position 0
  set hop_sum 0
  lassign [lindex $chain_order($chain) 0] first last_x last_y
  foreach flop $chain_order($chain) {
    lassign $flop inst x y
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    puts $chain_stream "$chain $position [$inst getName]"
    incr hop_sum [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    incr position
  }

  # The port's tie cell is removed once it drives nothing else
  set out_bterm [scan_port $scan_block scan_out $chain]
  set tie_net [$out_bterm getNet]
  $out_bterm disconnect
  while {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set driver_name [[$driver getMaster] getName]
    set next_net "NULL"
    if {[regexp {^sg13g2_buf_} $driver_name]} {
      set next_net [[$driver findITerm A] getNet]
    } elseif {![regexp {^sg13g2_tie} $driver_name]} {
      break
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next_net
  }
  $out_bterm connect $previous
  set hop_um [expr {double($hop_sum) / [$scan_block getDbUnitsPerMicron]}]
  puts [format "scan_stitch: chain %d  length %4d  flop to flop %7.1f um" $chain $position $hop_um]
}
close $chain_stream
puts "scan_stitch: $flop_count scan flip-flops in $chain_count chains, order in $::scan_chain_file"
