# clocks
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.6 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# the clock muxes pass scan_clk to every domain in shift
set_case_analysis 1 [get_ports scan_mode]
# every flop takes its scan input in shift
set_case_analysis 1 [get_ports scan_en]
# the muxes deselect the functional clocks in shift, so they are held low and the partitions' clock pins time nothing
set_case_analysis 0 [get_ports {grp_clk0 grp_clk1 grp_clk2 grp_clk3 core_clk}]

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
set timed_inputs [get_ports {grp*_soft[*] grp*_valid grp*_lock rst_n out_ready cmd_valid cmd_data[*] scan_in[*]}]
set_input_delay {*}$scan_edge -max 10.0 $timed_inputs
set_input_delay {*}$scan_edge -min 0.0 $timed_inputs
set_output_delay {*}$scan_edge -max 10.0 [all_outputs]
set_output_delay {*}$scan_edge -min 0.0 [all_outputs]
