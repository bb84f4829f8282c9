# clocks
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# the clock muxes pass scan_clk to both domains in shift
set_case_analysis 1 [get_ports scan_mode]
# every flop takes its scan input in shift
set_case_analysis 1 [get_ports scan_en]
# the muxes deselect the functional clocks in shift, so they are held low and time nothing
set_case_analysis 0 [get_ports {grp_clk core_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# electrical
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# every timed port against scan_clk
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set timed_inputs [get_ports {grp_soft[*] grp_valid grp_lock rst_n grp_rst_n cw_ready[*] cfg_* scan_in[*]}]
set_input_delay {*}$scan_edge -max 10.0 $timed_inputs
set_input_delay {*}$scan_edge -min 0.0 $timed_inputs
set_output_delay {*}$scan_edge -max 10.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]

# functional crossings between the two clock trees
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

# in shift the Gray pointer synchronizers take their scan input, so the functional D path carries no data
set_false_path -hold -to [matching_pins *u_fifo/u_wr_sync/stage1*/D]
# in shift the Gray pointer synchronizers take their scan input, so the functional D path carries no data
set_false_path -hold -to [matching_pins *u_fifo/u_rd_sync/stage1*/D]
# in shift the read data register takes its scan input, so the FIFO words carry no data
set_false_path -hold -from [matching_cells *u_fifo/gen_entry*mem*] -to [matching_cells *u_fifo/read_data*]
