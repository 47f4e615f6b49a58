# ----------------------------------------------------------------------------
# corner_rc.tcl : wire parasitics per corner before extraction
# ----------------------------------------------------------------------------
# The nominal values of wire_rc.tcl, with capacitance scaled to the corner
# and resistance kept, as sign-off scales its extraction.
source flow/wire_rc.tcl

foreach corner {slow fast} {
    set scale $rc_scale($corner)
    foreach {layer resistance capacitance} $wire_layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $wire_via_resistance {
        set_layer_rc -corner $corner -via $via -resistance $resistance
    }
    lassign $wire_signal_rc resistance capacitance
    set_wire_rc -corner $corner -signal -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    lassign $wire_clock_rc resistance capacitance
    set_wire_rc -corner $corner -clock -resistance $resistance -capacitance [expr {$capacitance * $scale}]
}
