# Wire parasitics fitted to extraction

# Set layer and wire RC at both corners
# These values replace the platform's and are sourced after setRC.tcl. They
# are least-squares fits of OpenRCX parasitics of R5's routed layout against
# the estimator's own lengths (layers) and Steiner lengths (wires), made by
# scripts/compare_parasitics.tcl and scripts/compare_parasitics.py. The
# extraction rules are nominal and sign-off scales capacitance by 1.12 for the
# slow corner and 0.88 for the fast one, so the estimate is scaled alike.
# Resistance is not scaled at sign-off and is not scaled here.
foreach {corner scale} {slow 1.12 fast 0.88} {

  # Set routing layer RC in kohm and pF per um
  # Metal2 and Metal3 wire resistance drops to about 0.5 ohm per um, because
  # the via resistance below now carries what the platform had folded into
  # them. Metal5 capacitance doubles; the platform's 0.086 fF per um read the
  # long Metal5 nets at 0.69 of their extracted capacitance.
  foreach {layer resistance capacitance} {
    Metal2 5.660E-04 1.477E-04
    Metal3 4.590E-04 1.528E-04
    Metal4 5.890E-04 1.863E-04
    Metal5 4.460E-04 1.641E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance \
      -capacitance [expr {$capacitance * $scale}]
  }

  # Set via resistance
  # The fit gives 15.6 ohm for each via of the estimate, against the kit's
  # 20 ohm per cut and the platform's 2 ohm.
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 1.557E-02
  }

  # Set wire RC for placement estimates
  # Routed nets are 1.14 times their Steiner length on average and long
  # Metal5 nets 1.44 times, so capacitance per Steiner um rises by a third.
  set_wire_rc -corner $corner -signal -resistance 1.440E-03 -capacitance [expr {2.310E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 1.803E-03 -capacitance [expr {1.985E-04 * $scale}]
}
