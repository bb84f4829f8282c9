# Wire and via parasitics for the estimates ahead of extraction. The
# sign-off extraction reads the slow corner at 1.12 times the nominal
# capacitance, with 20 ohm a cut on Via1 to Via4, and routed nets of the
# top read 1.0 to 1.8 times the placement estimate of the platform's figures
# (run top_signoff_5, layout top_route_12), while its vias count 2 ohm. Layer
# capacitance is therefore scaled by 1.25 and resistance by 1.12 here, and
# the vias take the sign-off's figures.
source $platform/setRC.tcl
set_layer_rc -layer Metal2 -resistance 2.83941E-03 -capacitance 2.11401E-04
set_layer_rc -layer Metal3 -resistance 1.72848E-03 -capacitance 2.28540E-04
set_layer_rc -layer Metal4 -resistance 7.07195E-04 -capacitance 2.08068E-04
set_layer_rc -layer Metal5 -resistance 7.66137E-04 -capacitance 1.07179E-04
set_wire_rc -signal -resistance 2.32130E-03 -capacitance 2.16340E-04
set_wire_rc -clock -resistance 2.78435E-03 -capacitance 1.81015E-04

set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
