# ----------------------------------------------------------------------------
# scan_replace.tcl : swap flip-flops for scan flip-flops
# ----------------------------------------------------------------------------

set scan_db    [ord::get_db]
set scan_block [ord::get_db_block]

# Reset synchronizer
# Its two flops are the only ones whose RESET_B sits on the raw rst_n net,
# possibly behind buffers. They stay plain flops, so that no chain passes
# through a synchronizer stage.
set reset_nets [list [[$scan_block findBTerm rst_n] getNet]]
for {set i 0} {$i < [llength $reset_nets]} {incr i} {
  foreach iterm [[lindex $reset_nets $i] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_buf_} $master_name] && [$iterm isInputSignal]} {
      lappend reset_nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
set sync_flops {}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "RESET_B" && [regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
      lappend sync_flops $inst
    }
  }
}
if {[llength $sync_flops] != 2} {
  error "scan_replace: expected 2 synchronizer flops on rst_n, found [llength $sync_flops]"
}
lassign $sync_flops sync_a sync_b
if {[[$sync_a findITerm Q] getNet] eq [[$sync_b findITerm D] getNet]} {
  set sync_first $sync_a
  set sync_second $sync_b
} elseif {[[$sync_b findITerm Q] getNet] eq [[$sync_a findITerm D] getNet]} {
  set sync_first $sync_b
  set sync_second $sync_a
} else {
  error "scan_replace: flops on rst_n do not form a two-stage synchronizer"
}
puts "scan_replace: synchronizer kept plain: [$sync_first getName] (first), [$sync_second getName] (second)"

# Flop swap
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name with the same connections. SCE goes to scan_en, and SCD
# is looped to the flop's own Q until the chains are stitched after placement.
set scan_enable [[$scan_block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sg13g2_df} $master_name] || $inst in $sync_flops} {
    continue
  }
  set scan_master [$scan_db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
  if {$scan_master eq "NULL"} {
    error "scan_replace: no scan twin for $master_name"
  }

  set name   [$inst getName]
  set module [$inst getModule]
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $scan_master $name 0 $module]
  foreach {pin net mod_net} $pins {
    if {$mod_net eq "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    } else {
      [$scan_inst findITerm $pin] connect $net $mod_net
    }
  }
  set q_net [[$scan_inst findITerm Q] getNet]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $scan_block "${name}_q"]
    [$scan_inst findITerm Q] connect $q_net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  [$scan_inst findITerm SCD] connect $q_net
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  incr replaced
}

# Leftover registers
set plain {}
foreach reg [all_registers -edge_triggered] {
  set master [$scan_db findMaster [get_property $reg ref_name]]
  if {![$master isBlock] && ![regexp {^sg13g2_sdf} [$master getName]]} {
    lappend plain [get_full_name $reg]
  }
}
if {[llength $plain] != 2} {
  error "scan_replace: unscanned registers besides the synchronizer: $plain"
}
puts "scan_replace: $replaced flip-flops replaced by scan flip-flops"
