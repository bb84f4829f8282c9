# One corner a session, because with several loaded every view would take the
# slow clock-to-output.
set corner $::env(TSD_CORNER)
set build $::env(TSD_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/[dict get $libraries $corner]
read_db $build/6_final.odb
source $platform/setRC.tcl

# the top times its own drivers, so the views are written without one
set ::tsd_views 1
set ::clock_tree_built 1
read_sdc constraints/tsd_group_func.sdc

# One view serves both of the top's modes. The scan controls and scan_clk are
# left free and scan_clk is a clock too, so the view has arcs to all three
# clock pins: a clock on a pin held at 0 by case analysis propagates nowhere,
# and the view would have no arc related to scan_clk.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]
read_spef $build/[dict get {slow 6_final_slow.spef typ 6_final.spef fast 6_final_fast.spef} $corner]

write_timing_model -library_name tsd_group_$corner -cell_name tsd_group $build/tsd_group_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/tsd_group.lef
}
# every clock pin has arcs in the view
puts [exec python3 scripts/check_view_arcs.py $build/tsd_group_$corner.lib grp_clk core_clk scan_clk]
