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
read_spef $build/6_final.spef

# the integrator times its own drivers, so the views are written without one
set ::clock_tree_built 1
set ::tsd_views 1
read_sdc constraints/tsd_top_func.sdc
unset_case_analysis [get_ports {scan_mode scan_en}]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_propagated_clock [all_clocks]

write_timing_model -library_name tsd_top_$corner -cell_name tsd_top $build/tsd_top_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $build/tsd_top.lef
}
