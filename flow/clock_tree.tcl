# Latency of the rising edge at each register clock pin of a clock, at the
# slow corner. Clock gates are left out, because they are not sinks of the tree.
proc register_latencies {clock} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} continue
    dict set found [get_full_name $pin] [sta::time_sta_ui [$path arrival]]
  }
  return $found
}

# Insertion, skew and the spread of the port registers around the mean, for
# each clock. The port registers are those that a port reaches or is reached from.
proc report_clock_tree {clocks} {
  set port_pins {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$end pin]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set port_pins [get_full_name $pin] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_pins [get_full_name [[[$end path] start_path] pin]] 1
  }
  foreach clock $clocks {
    set latencies [register_latencies $clock]
    if {![dict size $latencies]} continue
    set values [dict values $latencies]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set worst 0.0
    set worst_pin ""
    dict for {pin latency} $latencies {
      if {![dict exists $port_pins $pin]} continue
      if {abs($latency - $mean) > $worst} {
        set worst [expr {abs($latency - $mean)}]
        set worst_pin $pin
      }
    }
    puts [format "clock %-9s %5d registers, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns, port registers within %.3f ns of the mean (%s)" \
      $clock [llength $values] $low $high $mean [expr {$high - $low}] $worst $worst_pin]
  }
}
