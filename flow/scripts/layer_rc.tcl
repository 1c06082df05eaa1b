# Wire parasitics for the flow's estimates

# Fitted to sign-off's extraction of the routed block of run r14 (runs/r16):
# capacitance and resistance per um of each routing layer over 6,928 nets
# (421 of them clock nets), and its resistance per via cut. Sign-off scales capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one, so the estimates do the same.
set capacitance_typ {Metal2 1.662e-4 Metal3 1.565e-4 Metal4 1.584e-4 Metal5 1.485e-4}
set resistance {Metal2 0.510e-3 Metal3 0.435e-3 Metal4 0.439e-3 Metal5 0.440e-3}
set corner_scale {slow 1.12 fast 0.88}

# Estimates without layers take the mean capacitance per routed um, and a
# resistance per um that includes the vias (2.4 ohm/um, against 0.44 to 0.51
# for the metal alone)
set wire_capacitance_typ 1.566e-4
set signal_resistance 2.396e-3
set clock_resistance 2.315e-3

foreach name [sta::scenes] {
  set scale 1.0
  if {[dict exists $corner_scale $name]} {
    set scale [dict get $corner_scale $name]
  }
  set_layer_rc -corner $name -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  dict for {layer capacitance} $capacitance_typ {
    set_layer_rc -corner $name -layer $layer -resistance [dict get $resistance $layer] \
      -capacitance [expr {$capacitance * $scale}]
  }
  set_wire_rc -corner $name -signal -resistance $signal_resistance -capacitance [expr {$wire_capacitance_typ * $scale}]
  set_wire_rc -corner $name -clock -resistance $clock_resistance -capacitance [expr {$wire_capacitance_typ * $scale}]
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $name -via $via -resistance 0.020
  }
  set_layer_rc -corner $name -via TopVia1 -resistance 0.004
  set_layer_rc -corner $name -via TopVia2 -resistance 0.0022
}
