set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(TSD_BUILD)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [expr {[info exists ::env(TSD_LEFS)] ? $::env(TSD_LEFS) : ""}] {
  read_lef $lef
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach corner {slow fast} {
  set name TSD_[string toupper $corner]_LIBS
  if {![info exists ::env($name)]} continue
  foreach lib $::env($name) { read_liberty -corner $corner $lib }
}

proc load_design {odb sdc} {
  read_db $odb
  read_constraints $sdc
}

# The flow times the functional SDC with scan enable free, so that the
# repairs also see the shift paths through the scan inputs.
proc read_constraints {sdc} {
  global platform
  source flow/wire_rc.tcl
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
}
