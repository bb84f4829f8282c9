source flow/common.tcl
source flow/timing.tcl
load_design $build/3_place.odb constraints/tsd_group_func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# clock trees, with leaves clustered by eight because the Liberty fanout
# limit of 8 binds them too
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100
set_propagated_clock [all_clocks]
detailed_placement
global_connect

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/tsd_group_func.sdc
estimate_parasitics -placement
report_clock_skew
report_setup_by_clock 5

write_db $build/4_cts.odb
