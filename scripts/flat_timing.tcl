# usage: TSD_MODE=func|shift TSD_CORNER=slow|fast sta -exit scripts/flat_timing.tcl
source scripts/flat_load.tcl

# worst setup and hold per capture clock, bounded crossings apart
proc worst_by_clock {side} {
  set worst {}
  set total {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [$end target_clk]
    set name [expr {[$end is_path_delay] ? "crossings" : ($clock eq "NULL" ? "unclocked" : [get_name $clock])}]
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} { dict set worst $name $slack }
    if {![dict exists $total $name]} { dict set total $name 0.0 }
    if {$slack < 0} { dict set total $name [expr {[dict get $total $name] + $slack}] }
  }
  return [list $worst $total]
}
lassign [worst_by_clock max] setup_worst setup_total
lassign [worst_by_clock min] hold_worst hold_total

set passed 1
puts [format "%-10s %9s %11s %9s %11s" clock "WNS ns" "TNS ns" "hold ns" "hold TNS"]
foreach name [lsort [lsort -unique [concat [dict keys $setup_worst] [dict keys $hold_worst]]]] {
  set values {}
  foreach table [list $setup_worst $setup_total $hold_worst $hold_total] {
    lappend values [expr {[dict exists $table $name] ? [format %.3f [dict get $table $name]] : "-"}]
  }
  puts [format "%-10s %9s %11s %9s %11s" $name {*}$values]
  foreach value [list [lindex $values 0] [lindex $values 2]] {
    if {$value ne "-" && $value < 0} { set passed 0 }
  }
}
if {![dict size $setup_worst]} { set passed 0 }
puts [format "flat timing %s %s: %s" $mode $corner [expr {$passed ? "PASS" : "FAIL"}]]
exit [expr {!$passed}]
