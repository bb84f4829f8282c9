# clocks
create_clock -name grp_clk -period 5.555 [get_ports grp_clk]
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.17 [get_clocks grp_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {grp_clk core_clk}]

# the clock muxes pass grp_clk and core_clk in functional mode
set_case_analysis 0 [get_ports scan_mode]
# scan enable is low in functional mode, so every flop takes its D input
set_case_analysis 0 [get_ports scan_en]
# scan_clk is stopped in functional mode
set_case_analysis 0 [get_ports scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical
set_max_fanout 8 [current_design]
# the partition's timing views are written without a driver, because the top times its own
if {![info exists ::tsd_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set grp_edge [at_mean_arrival grp_clk]
set core_edge [at_mean_arrival core_clk]

# soft bits and valid from the read channel
set_input_delay {*}$grp_edge -max 2.2 [get_ports {grp_soft[*] grp_valid}]
set_input_delay {*}$grp_edge -min 0.4 [get_ports {grp_soft[*] grp_valid}]

# FIFO read ports and lock status. Each port is one register and a wire on this side, so the
# bank writers and the sequencer take 4.5 ns of the core period for the pop and 5.0 ns after
# each output register.
set_input_delay {*}$core_edge -max 4.5 [get_ports {cw_ready[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {cw_ready[*]}]
set_output_delay {*}$core_edge -max 5.0 [get_ports {cw_valid[*] cw_data[*] lock_sync}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {cw_valid[*] cw_data[*] lock_sync}]

# core reset from the top's release stage for this group
set_input_delay {*}$core_edge -max 3.5 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0.0 [get_ports rst_n]

# The group reset and the configuration are crossings whose bound below ignores clock latency,
# so their delays count from the ideal clock. The top keeps 3.5 ns of the reset's bound for the
# run from the middle of the slot, and 1.5 ns of the configuration's, because its copy for this
# group drives nothing else and sits beside the partition.
set_input_delay -clock core_clk -max 3.5 [get_ports grp_rst_n]
set_input_delay -clock core_clk -min 0.0 [get_ports grp_rst_n]
set_input_delay -clock core_clk -max 1.5 [get_ports cfg_*]
set_input_delay -clock core_clk -min 0.0 [get_ports cfg_*]

# scan ports, four group chains and one core chain
set_input_delay {*}$grp_edge -max 2.2 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$grp_edge -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$grp_edge -max 2.2 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$grp_edge -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_edge -max 2.2 [get_ports {scan_in[4]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$core_edge -max 2.2 [get_ports {scan_out[4]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[4]}]

# crossings
proc matching_pins {pattern} {
  set pins [get_pins -hierarchical $pattern]
  if {![llength $pins]} { error "no pin matches $pattern" }
  return $pins
}
proc matching_cells {pattern} {
  set cells [get_cells -hierarchical $pattern]
  if {![llength $cells]} { error "no cell matches $pattern" }
  return $cells
}

# write pointer, Gray coded, into the read side's synchronizer
set_max_delay 5.555 -ignore_clock_latency -to [matching_pins *u_fifo/u_wr_sync/stage1*/D]
# the synchronizer's second stage absorbs any hold-time miss of a Gray pointer
set_false_path -hold -to [matching_pins *u_fifo/u_wr_sync/stage1*/D]

# read pointer, Gray coded, into the write side's synchronizer
set_max_delay 5.555 -ignore_clock_latency -to [matching_pins *u_fifo/u_rd_sync/stage1*/D]
# the synchronizer's second stage absorbs any hold-time miss of a Gray pointer
set_false_path -hold -to [matching_pins *u_fifo/u_rd_sync/stage1*/D]

# FIFO words, read on core_clk only after their write pointer has passed the synchronizer
set_max_delay 5.555 -ignore_clock_latency -from [matching_cells *u_fifo/gen_entry*mem*] -to [matching_cells *u_fifo/read_data*]
# a word is stable for at least two core_clk cycles before it is read, so hold cannot fail
set_false_path -hold -from [matching_cells *u_fifo/gen_entry*mem*] -to [matching_cells *u_fifo/read_data*]

# grp_lock is asynchronous, and this delay only gives the timer an arrival for the bound below
set_input_delay -clock grp_clk 0.0 [get_ports grp_lock]

# grp_lock is asynchronous and reaches only its two synchronizers
set_max_delay 5.555 -ignore_clock_latency -from [get_ports grp_lock]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports grp_lock]

# the group reset request asserts asynchronously and is released through a synchronizer in each domain
set_max_delay 5.555 -ignore_clock_latency -from [get_ports grp_rst_n]
# the release is resynchronized in each domain, so removal at the first stages cannot fail
set_false_path -hold -from [get_ports grp_rst_n]

# configuration fields are copied only while the group is in reset, so they are static while grp_clk runs
set_max_delay 5.555 -ignore_clock_latency -from [get_ports cfg_*]
# static fields have no hold relation to grp_clk
set_false_path -hold -from [get_ports cfg_*]
