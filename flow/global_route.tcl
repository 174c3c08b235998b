# clock nets on the two upper signal layers, whose resistance is a quarter of Metal2's
set_routing_layers -clock Metal4-Metal5

# sign-off times the slow corner at the maximum extraction corner, 12% over nominal in
# resistance and capacitance, so repair after global routing estimates wires the same way
foreach {layer resistance capacitance} {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance [expr {$resistance * 1.12}] -capacitance [expr {$capacitance * 1.12}]
}

# the first routed run kept weak drivers on long wires, which broke slew, capacitance and setup
# once extracted, so repair at this stage keeps margins against them
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 0.2
set ::env(HOLD_SLACK_MARGIN) 0.15
