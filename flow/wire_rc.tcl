# Wire and via parasitics for the estimates ahead of extraction. The
# sign-off extraction reads the slow corner at 1.12 times the nominal
# capacitance, with 20 ohm a cut on Via1 to Via4, and routed nets of the
# top read 1.0 to 1.8 times the placement estimate of the platform's figures
# (run top_signoff_5, layout top_route_12), while its vias count 2 ohm. Layer
# capacitance is therefore scaled by 1.25 and resistance by 1.12 here, and
# the vias take the sign-off's figures. Global routing knows the routed
# lengths and sets the factor to the corner's 1.12 alone.
source $platform/setRC.tcl
set scale [expr {[info exists ::wire_cap_scale] ? $::wire_cap_scale : 1.25}]
foreach {layer ohms farads} {
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
} {
  set_layer_rc -layer $layer -resistance [expr {$ohms * 1.12}] -capacitance [expr {$farads * $scale}]
}
set_wire_rc -signal -resistance [expr {2.07259E-03 * 1.12}] -capacitance [expr {1.73072E-04 * $scale}]
set_wire_rc -clock -resistance [expr {2.48603E-03 * 1.12}] -capacitance [expr {1.44812E-04 * $scale}]

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
