# One corner a session, because with several loaded every view would take the
# slow clock-to-output.
set corner $::env(TSD_CORNER)
set build $::env(TSD_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist
set libraries [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(TSD_LEFS) { read_lef $lef }
lassign [dict get $libraries $corner] cells banks
read_liberty $platform/lib/$cells
read_liberty $banks
read_liberty $::env(TSD_GROUP_VIEWS)/tsd_group_$corner.lib
read_db $build/6_final.odb
# the corner's own parasitics, as the sign-off reads them
read_spef $build/[dict get {slow 6_final_slow.spef typ 6_final.spef fast 6_final_fast.spef} $corner]

# the integrator times its own drivers, so the views are written without one
set ::clock_tree_built 1
set ::tsd_views 1
read_sdc constraints/tsd_top_func.sdc
# One view serves both modes. The scan controls and scan_clk are left free
# and scan_clk is a clock too: a clock on a pin held at 0 by case analysis
# propagates nowhere, and the view would have no arc related to scan_clk.
unset_case_analysis [get_ports {scan_mode scan_en scan_clk}]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

write_timing_model -library_name tsd_top_$corner -cell_name tsd_top $build/tsd_top_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/tsd_top.lef
}
# every clock pin has arcs in the view
puts [exec python3 scripts/check_view_arcs.py $build/tsd_top_$corner.lib grp_clk0 grp_clk1 grp_clk2 grp_clk3 core_clk scan_clk]
