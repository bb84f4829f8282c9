# Setup slack by capture clock, and the worst paths with their depth, on
# whatever parasitics the caller has estimated.
proc report_setup_by_clock {{count 10}} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set worst {}
  set total {}
  foreach end $ends {
    set clock [$end target_clk]
    set name [expr {[$end is_path_delay] ? "crossings" : [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]}]
    set slack [$end slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    if {![dict exists $total $name]} { dict set total $name 0.0 }
    if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
  }
  foreach name [lsort [dict keys $worst]] {
    puts [format "setup %-10s WNS %8.3f ns  TNS %10.3f ns" $name \
      [sta::time_sta_ui [dict get $worst $name]] [sta::time_sta_ui [dict get $total $name]]]
  }
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set pins [[$end path] pins]
    set levels 0
    foreach pin $pins {
      if {[$pin is_driver] && ![$pin is_top_level_port]} { incr levels }
    }
    puts [format "path %7.3f ns slack, %6.3f ns arrival, %2d cells: %s -> %s" \
      [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] [expr {$levels - 1}] \
      [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
  }
}

# repair_timing can string rebuffer cells in series on a path and then give
# up on it. Each such chain is removed whole. The cells go to the resizer as
# objects, since remove_buffers without a match strips every buffer.
proc remove_buffer_chains {} {
  set chained {}
  foreach cell [get_cells -quiet -hierarchical *rebuffer*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $loads] != 1} continue
    set next [get_cells -of_objects $loads]
    if {[string match *rebuffer* [get_name $next]]} {
      lappend chained $cell $next
    }
  }
  set chained [lsort -unique $chained]
  puts "buffer chains: [llength $chained] rebuffer cells removed"
  if {[llength $chained]} { rsz::remove_buffers_cmd $chained }
}
