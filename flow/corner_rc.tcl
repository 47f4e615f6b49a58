# ----------------------------------------------------------------------------
# corner_rc.tcl : wire parasitics per corner before extraction
# ----------------------------------------------------------------------------
# Values per micron are the kit's correlation for OpenROAD, scaled by corner.
# Metal1 carries a token capacitance because its fitted value is negative.
# Clock nets take the mean of Metal4 and Metal5, which read the extracted
# tree of the first routed layout within 30 ps. The kit's clock value read the
# register tree 0.55 ns late, which cost the SRAM clock 0.27 ns of its advance.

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
        -resistance [expr {0.658e-03 * $scale}] -capacitance [expr {1.26e-04 * $scale}]
}
