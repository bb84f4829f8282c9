# usage: TSD_CORNER=slow|fast sta -exit scripts/clock_report.tcl
# Skew and insertion of each functional clock at its registers, partition
# registers included, against the specification's limits.
set ::env(TSD_MODE) func
source scripts/flat_load.tcl

set limits {
  grp_clk0 {0.6 4.6}
  grp_clk1 {0.6 4.6}
  grp_clk2 {0.6 4.6}
  grp_clk3 {0.6 4.6}
  core_clk {0.8 5.1}
}
set passed 1
puts [format "%-9s %7s %8s %8s %8s %8s  %s" clock sinks "min ns" "max ns" "skew" "limit" ""]
dict for {name limit} $limits {
  lassign $limit skew_limit insertion_limit
  set pins [all_registers -clock [get_clocks $name] -edge_triggered -clock_pins]
  set times {}
  set first_pin ""
  set last_pin ""
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || $time eq "INF"} continue
    if {![llength $times] || $time < $first_time} {
      set first_time $time
      set first_pin [get_full_name $pin]
    }
    if {![llength $times] || $time > $last_time} {
      set last_time $time
      set last_pin [get_full_name $pin]
    }
    lappend times $time
  }
  if {![llength $times]} {
    puts [format "%-9s reaches no register" $name]
    set passed 0
    continue
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $skew_limit && $latest <= $insertion_limit ? "ok" : "over"}]
  if {$verdict ne "ok"} { set passed 0 }
  puts [format "%-9s %7d %8.3f %8.3f %8.3f %4.1f/%3.1f  %s" $name [llength $times] $earliest $latest $skew \
    $skew_limit $insertion_limit $verdict]
  puts "          earliest $first_pin, latest $last_pin"
}
puts [format "clock report %s: %s" $corner [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {!$passed}]
