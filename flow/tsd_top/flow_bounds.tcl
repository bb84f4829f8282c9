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
