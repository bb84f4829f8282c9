# Bounds that only the flow reads, on top of the functional constraints.

# The partitions' scan inputs need about 0.67 ns of hold at the fast corner,
# and the flow's estimate of the port wires read 0.1 ns better than the
# extracted layout (run top_signoff_1). Hold repair gets 0.15 ns more there.
foreach group {0 1 2 3} {
  set edge [at_mean_arrival grp_clk$group]
  for {set chain [expr {5 * $group}]} {$chain < 5 * $group + 4} {incr chain} {
    set_input_delay {*}$edge -min -0.15 [get_ports "scan_in\[$chain\]"]
  }
}

# Flat timing of the routed levels missed hold by 0.035 ns at the soft-bit
# inputs at the slow corner, where the top's timing on the partition's view
# passed them (layout top_route_16b). Hold repair gets 0.1 ns more there.
foreach group {0 1 2 3} {
  set_input_delay {*}[group_reference $group] -min 0.3 [get_ports "grp${group}_soft[*] grp${group}_valid"]
}
