# Reads the whole hierarchy flat for one mode and one corner: the final
# netlists of both levels, the sign-off's extracted parasitics of the top and
# of the partition for each copy, and the top's constraints with the
# partition's own crossings added. TSD_MODE (func, shift), TSD_CORNER (slow,
# fast); TSD_TOP and TSD_GROUP name the two build folders, TSD_TOP_SIGNOFF
# and TSD_GROUP_SIGNOFF the sign-off runs whose parasitics are read. The
# flow's own extraction has no corner scaling and read core_clk 0.29 ns
# better than the sign-off's at the slow corner (layout top_route_18).
set mode [expr {[info exists ::env(TSD_MODE)] ? $::env(TSD_MODE) : "func"}]
set corner [expr {[info exists ::env(TSD_CORNER)] ? $::env(TSD_CORNER) : "slow"}]
set top_build [expr {[info exists ::env(TSD_TOP)] ? $::env(TSD_TOP) : "build/tsd_top"}]
set group_build [expr {[info exists ::env(TSD_GROUP)] ? $::env(TSD_GROUP) : "build/tsd_group"}]
set top_signoff [expr {[info exists ::env(TSD_TOP_SIGNOFF)] ? $::env(TSD_TOP_SIGNOFF) : "build/signoff_top"}]
set group_signoff [expr {[info exists ::env(TSD_GROUP_SIGNOFF)] ? $::env(TSD_GROUP_SIGNOFF) : "build/signoff_group"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
set extraction [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
if {![dict exists $libraries $corner]} { fail "unknown corner $corner" }
if {$mode ni {func shift}} { fail "unknown mode $mode" }
set top_spef $top_signoff/parasitics/[dict get $extraction $corner].spef
set group_spef $group_signoff/parasitics/[dict get $extraction $corner].spef
set inputs [list $group_build/6_final.v $top_build/6_final.v $top_spef $group_spef constraints/tsd_top_$mode.sdc]
foreach file $inputs {
  if {![file readable $file]} { fail "missing $file" }
}

foreach lib [dict get $libraries $corner] { read_liberty $lib }
if {[catch {
  read_verilog $group_build/6_final.v
  read_verilog $top_build/6_final.v
  link_design tsd_top
} message]} { fail "netlists: $message" }
if {[llength [get_cells -quiet u_group0/*]] == 0} { fail "u_group0 is not expanded from the partition's netlist" }

if {[catch {
  read_spef $top_spef
  foreach index {0 1 2 3} {
    read_spef -path u_group$index $group_spef
  }
} message]} { fail "parasitics: $message" }

set ::clock_tree_built 1
# group-clock port budgets from the ideal edge, as in the top's own timing
set ::tsd_flat 1
read_sdc constraints/tsd_top_$mode.sdc
set_propagated_clock [all_clocks]

# the partition's crossings, in each copy
set_false_path -hold -to [get_pins -hierarchical *u_fifo/u_wr_sync/stage1*/D]
set_false_path -hold -to [get_pins -hierarchical *u_fifo/u_rd_sync/stage1*/D]
set_false_path -hold -from [get_cells -hierarchical *u_fifo/gen_entry*mem*] -to [get_cells -hierarchical *u_fifo/read_data*]
if {$mode eq "func"} {
  set_max_delay 5.555 -ignore_clock_latency -to [get_pins -hierarchical *u_fifo/u_wr_sync/stage1*/D]
  set_max_delay 5.555 -ignore_clock_latency -to [get_pins -hierarchical *u_fifo/u_rd_sync/stage1*/D]
  set_max_delay 5.555 -ignore_clock_latency -from [get_cells -hierarchical *u_fifo/gen_entry*mem*] \
    -to [get_cells -hierarchical *u_fifo/read_data*]
  # the group reset and the configuration cross into each group through the partition's pins
  set_max_delay 5.555 -ignore_clock_latency -through [get_pins u_group*/grp_rst_n]
  set_false_path -hold -through [get_pins u_group*/grp_rst_n]
  set_max_delay 5.555 -ignore_clock_latency -through [get_pins u_group*/cfg_*]
  set_false_path -hold -through [get_pins u_group*/cfg_*]
}
puts "flat: tsd_top with four tsd_group copies, mode $mode, corner $corner, [llength [get_cells -hierarchical *]] cells"
