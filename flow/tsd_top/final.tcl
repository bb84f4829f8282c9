source flow/common.tcl
source flow/timing.tcl
source flow/tsd_top/routing.tcl
set ::clock_tree_built 1
set odb [expr {[info exists ::env(TSD_FINAL_FROM)] ? $::env(TSD_FINAL_FROM) : "$build/5_5_skew.odb"}]
load_design $odb constraints/tsd_top_func.sdc
file mkdir $build/reports

rename_nets_apart

global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/6_final.v

# Extracted parasitics for the final figures and the hand-off. The cuts take
# the sign-off's resistances, ten times the technology file's on Via1 to Via4.
foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# Corner parasitics as the sign-off takes them from the same rules: the
# capacitance times 1.12 at the slow corner and 0.88 at the fast one.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $build/6_final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $build/6_final_fast.spef
read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

report_design_area
report_clock_skew
report_clock_latency -include_internal_latency
report_setup_by_clock 10
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
