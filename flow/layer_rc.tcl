# Wire parasitics by corner

# Scale the platform's nominal figures to each corner
# The factors are the ratios of the kit's max and min extraction rules to its
# nominal ones (the *.calibre rules that sign-off extracts with), averaged
# over met1 to met4 at minimum width.
set rc_scale {
  slow {resistance 1.34 capacitance 1.08}
  typ  {resistance 1.00 capacitance 1.00}
  fast {resistance 0.76 capacitance 0.91}
}
set layer_rc {
  li1  {7.176e-02 1.499e-04}
  met1 {8.929e-04 1.72375e-04}
  met2 {8.929e-04 1.36233e-04}
  met3 {1.567e-04 2.14962e-04}
  met4 {1.567e-04 1.48128e-04}
  met5 {1.781e-05 1.54087e-04}
}
set via_resistance {
  mcon 9.249146e-03
  via  4.5e-03
  via2 3.368786e-03
  via3 0.376635e-03
  via4 0.00580e-03
}

foreach corner $::env(CORNERS) {
  set scale [dict get $rc_scale $corner]
  set r [dict get $scale resistance]
  set c [dict get $scale capacitance]
  dict for {layer values} $layer_rc {
    lassign $values resistance capacitance
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$resistance * $r}] -capacitance [expr {$capacitance * $c}]
  }
  dict for {via resistance} $via_resistance {
    set_layer_rc -corner $corner -via $via -resistance [expr {$resistance * $r}]
  }

  # Estimate signal wires on met1 and clock wires on met3
  set_wire_rc -corner $corner -signal -layer met1
  set_wire_rc -corner $corner -clock -layer met3
  puts "parasitics: $corner corner at [format %.2f $r] x resistance, [format %.2f $c] x capacitance"
}
