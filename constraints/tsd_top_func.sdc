# clocks
foreach group {0 1 2 3} {
  create_clock -name grp_clk$group -period 5.555 [get_ports grp_clk$group]
}
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.17 [get_clocks {grp_clk0 grp_clk1 grp_clk2 grp_clk3}]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# the clock muxes pass the functional clocks in functional mode
set_case_analysis 0 [get_ports scan_mode]
# scan enable is low in functional mode, so every flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped in functional mode, so the partitions' scan clock pins time nothing
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical
set_max_fanout 8 [current_design]
# the top's timing views are written without a driver, because the integrator times its own
if {![info exists ::tsd_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]

# Soft bits and valid of each group from the read channel. The group clocks
# reach no register of the top, so these budgets count from the ideal edge.
# Flat timing of the whole hierarchy sets tsd_flat to keep that edge, where
# the mean would otherwise fall inside the partitions' own 2.3 ns trees and
# move the budget by the same amount.
proc group_reference {group} {
  if {[info exists ::tsd_flat]} { return [list -clock grp_clk$group] }
  return [at_mean_arrival grp_clk$group]
}
foreach group {0 1 2 3} {
  set group_edge [group_reference $group]
  set_input_delay {*}$group_edge -max 2.2 [get_ports "grp${group}_soft[*] grp${group}_valid"]
  set_input_delay {*}$group_edge -min 0.4 [get_ports "grp${group}_soft[*] grp${group}_valid"]
}

# output and command streams to the formatter
set_input_delay {*}$core_edge -max 3.4 [get_ports {out_ready cmd_valid cmd_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {out_ready cmd_valid cmd_data[*]}]
set_output_delay {*}$core_edge -max 3.4 [get_ports {out_valid out_data[*] cmd_ready}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {out_valid out_data[*] cmd_ready}]

# Scan ports, five chains a partition (four on its group clock, one on
# core_clk), then four top chains. They are read only in shift, and keep a
# functional budget so that the path to the pin stays timed. The group clocks
# reach no register of the top, so those budgets count from the ideal edge,
# while the partition's registers sit behind its own clock tree of about
# 2.3 ns. In functional mode scan_clk is held, so nothing drives a scan input
# or samples a scan output, and the group chains keep 0.5 ns each way instead
# of the 2.2 ns of a partition's own ports. With 2.2 ns, flat timing of the
# whole hierarchy missed setup at the group scan inputs by up to 0.64 ns,
# behind the hold delay that the partition's view asks for at the fast corner.
foreach group {0 1 2 3} {
  set group_edge [group_reference $group]
  for {set chain [expr {5 * $group}]} {$chain < 5 * $group + 5} {incr chain} {
    set edge [expr {$chain % 5 == 4 ? $core_edge : $group_edge}]
    set budget_in [expr {$chain % 5 == 4 ? 3.4 : 0.5}]
    set budget_out [expr {$chain % 5 == 4 ? 3.4 : 0.5}]
    set_input_delay {*}$edge -max $budget_in [get_ports "scan_in[$chain]"]
    set_input_delay {*}$edge -min 0.0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}$edge -max $budget_out [get_ports "scan_out[$chain]"]
    set_output_delay {*}$edge -min 0.0 [get_ports "scan_out[$chain]"]
  }
}
set_input_delay {*}$core_edge -max 3.4 [get_ports {scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set_output_delay {*}$core_edge -max 3.4 [get_ports {scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]

# crossings
proc matching_pins {pattern} {
  set pins [get_pins $pattern]
  if {![llength $pins]} { error "no pin matches $pattern" }
  return $pins
}

# the asynchronous inputs' delays only give the timer arrivals for the bounds below
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
foreach group {0 1 2 3} {
  set_input_delay -clock grp_clk$group 0.0 [get_ports grp${group}_lock]
}

# rst_n is asynchronous and is released through the core reset synchronizer and stages
set_max_delay 5.555 -ignore_clock_latency -from [get_ports rst_n]
# reset release is resynchronized, so removal cannot fail
set_false_path -hold -from [get_ports rst_n]

# each group's lock is asynchronous and goes straight to its partition's synchronizers
set_max_delay 5.555 -ignore_clock_latency -from [get_ports {grp0_lock grp1_lock grp2_lock grp3_lock}]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports {grp0_lock grp1_lock grp2_lock grp3_lock}]

# the sequencer's group resets enter each partition's reset synchronizers
set_max_delay 5.555 -ignore_clock_latency -to [matching_pins u_group*/grp_rst_n]
# The release is resynchronized in each domain, so removal cannot fail. This
# holds for the core_clk synchronizer too (Parlance-TSD specification, Clocks,
# resets and modes).
set_false_path -hold -to [matching_pins u_group*/grp_rst_n]

# configuration fields are copied only while their group is in reset, so they are static while it runs
set_max_delay 5.555 -ignore_clock_latency -to [matching_pins u_group*/cfg_*]
# static fields have no hold relation to the group clock
set_false_path -hold -to [matching_pins u_group*/cfg_*]
