# Shift times every input against scan_clk with no minimum delay, where the
# functional budget gives the soft bits 0.4 ns. Both trees are balanced to the
# same mean in shift, so hold is repaired here against grp_clk with none.
proc shift_hold_budgets {} {
  set_input_delay {*}[at_mean_arrival grp_clk] -min 0.0 [get_ports {grp_soft[*] grp_valid}]
}
