# ----------------------------------------------------------------------------
# wire_rc.tcl : layer parasitics for estimates before extraction
# ----------------------------------------------------------------------------
# Per micron, nominal. Layer values are the kit's correlation for OpenROAD,
# with capacitance lowered by 13 % and resistance raised by 15 % for global
# route estimates. Steiner estimates of signal nets take 1.4 times the kit's
# resistance and 0.91 times its capacitance. Both were fitted to the
# extraction of the routed baseline layout in total over its nets. Clock
# nets keep the value that put the estimated register and SRAM clock
# arrivals of that layout within 35 ps of the extracted ones at both
# corners. Metal1 carries a token capacitance because its fitted value is
# negative.

set wire_layer_rc {
    Metal1 9.82762e-03 1e-10
    Metal2 2.91547e-03 1.47135e-04
    Metal3 1.77478e-03 1.59064e-04
    Metal4 7.26138e-04 1.44815e-04
    Metal5 7.86659e-04 7.45965e-05
}
set wire_via_resistance {
    Via1    2.0e-3
    Via2    2.0e-3
    Via3    2.0e-3
    Via4    2.0e-3
    TopVia1 0.4e-3
}
set wire_signal_rc {2.90163e-03 1.57496e-04}
set wire_clock_rc  {0.65800e-03 1.26000e-04}

foreach {layer resistance capacitance} $wire_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {via resistance} $wire_via_resistance {
    set_layer_rc -via $via -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $wire_signal_rc 0] -capacitance [lindex $wire_signal_rc 1]
set_wire_rc -clock  -resistance [lindex $wire_clock_rc 0]  -capacitance [lindex $wire_clock_rc 1]
