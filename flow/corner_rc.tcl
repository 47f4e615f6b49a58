# ----------------------------------------------------------------------------
# corner_rc.tcl : wire parasitics per corner before extraction
# ----------------------------------------------------------------------------
# Values per micron are the kit's correlation for OpenROAD, scaled by corner.
# Metal1 carries a token capacitance because its fitted value is negative.

set layer_rc {
    Metal1 8.54576e-03 1e-10
    Metal2 2.53519e-03 1.69121e-04
    Metal3 1.54329e-03 1.82832e-04
    Metal4 6.31424e-04 1.66454e-04
    Metal5 6.84051e-04 8.57431e-05
}
set via_resistance {
    Via1    2.0e-3
    Via2    2.0e-3
    Via3    2.0e-3
    Via4    2.0e-3
    TopVia1 0.4e-3
}

foreach corner {slow fast} {
    set scale $rc_scale($corner)
    foreach {layer resistance capacitance} $layer_rc {
        set_layer_rc -corner $corner -layer $layer \
            -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
    }
    foreach {via resistance} $via_resistance {
        set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $scale}]
    }
    set_wire_rc -corner $corner -signal \
        -resistance [expr {2.07259e-03 * $scale}] -capacitance [expr {1.73072e-04 * $scale}]
    set_wire_rc -corner $corner -clock \
        -resistance [expr {2.48603e-03 * $scale}] -capacitance [expr {1.44812e-04 * $scale}]
}
