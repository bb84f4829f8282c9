# usage: TSD_LEVEL=tsd_group|tsd_top TSD_MODE=func|shift TSD_CORNER=slow|typ|fast
#   TSD_BUILD=DIR TSD_SPEF=FILE TSD_SDC=FILE [TSD_GROUP_VIEWS=DIR] [TSD_HANDOFF=FILE]
#   openroad -exit -no_init scripts/handoff_sdc.tcl
# Times the routed database with TSD_SDC and prints its worst setup and hold
# slack. With TSD_HANDOFF, also writes the constraints as read, with every
# budget that counts from a reference register turned into a plain number.
proc fail {message} {
  puts "FAIL: $message"
  exit 1
}
foreach name {TSD_LEVEL TSD_MODE TSD_CORNER TSD_BUILD TSD_SPEF TSD_SDC} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(TSD_LEVEL)
set mode $::env(TSD_MODE)
set corner $::env(TSD_CORNER)
set build $::env(TSD_BUILD)

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist
set libraries [dict create \
  slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} { fail "unknown corner $corner" }
set libs [dict get $libraries $corner]
if {$level eq "tsd_top"} {
  if {![info exists ::env(TSD_GROUP_VIEWS)]} { fail "TSD_GROUP_VIEWS is not set" }
  lappend libs $::env(TSD_GROUP_VIEWS)/tsd_group_$corner.lib
}
foreach file [concat $libs [list $build/6_final.odb $::env(TSD_SPEF) $::env(TSD_SDC)]] {
  if {![file readable $file]} { fail "missing $file" }
}

foreach lib $libs { read_liberty $lib }
read_db $build/6_final.odb
read_spef $::env(TSD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TSD_SDC)
set_propagated_clock [all_clocks]

# worst slack over all paths, and over the paths from inputs and to outputs
proc worst_slack {side args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { fail "no $side path $args" }
  return [format %.4f $worst]
}
set figures {}
foreach {name side} {setup max hold min} {
  lappend figures $name [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  lappend figures input_$name [worst_slack $side -from [all_inputs -no_clocks]]
  lappend figures output_$name [worst_slack $side -to [all_outputs]]
}
puts "slack $level $mode $corner $figures"

# every port's own worst slack, so that a budget with margin is compared too
foreach {direction ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
  foreach port $ports {
    set slacks {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side $direction $port -group_path_count 1 -endpoint_path_count 1]
      set worst none
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      lappend slacks [expr {$worst eq "none" ? $worst : [format %.4f $worst]}]
    }
    puts "port [get_full_name $port] [join $slacks]"
  }
}

if {![info exists ::env(TSD_HANDOFF)]} { exit 0 }

# clock arrival of a rising edge at a register's clock pin, late or early
proc clock_arrival {pin clock side} {
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} continue
    set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
    set found [expr {$found eq "" ? $time : [tcl::mathfunc::$side $found $time]}]
  }
  $paths finish
  if {$found eq ""} { fail "no $clock arrival at [get_full_name $pin]" }
  return $found
}

# the reference registers that the budgets were set against
set arrivals {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set pin $::clock_arrival::chosen($key)
    dict set arrivals $label [list $clock [clock_arrival $pin $clock max] [clock_arrival $pin $clock min]]
  }
}

set written $::env(TSD_HANDOFF).raw
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

# A budget against a reference register becomes a plain number: an input's
# data leaves at the register's own arrival plus the budget, and an output's
# is captured there. Late arrivals go with -max and early ones with -min,
# as the timer does for the reference register.
set output {}
set converted 0
foreach line $lines {
  if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command kind value before label after]} {
    if {![dict exists $arrivals $label]} { fail "reference pin $label was not chosen by at_mean_arrival" }
    lassign [dict get $arrivals $label] clock late early
    set words "$before$after"
    if {[regexp -- {-max} $words] == [regexp -- {-min} $words]} { fail "delay on $label sets both or neither of -max and -min: $line" }
    set arrival [expr {[regexp -- {-max} $words] ? $late : $early}]
    if {$kind eq "input"} {
      set plain [expr {$value + $arrival}]
    } else {
      set plain [expr {$value - $arrival}]
    }
    set line [string trimright [format "%s %.4f %s%s" $command $plain $before $after]]
    incr converted
  }
  if {[string match *reference_pin* $line]} { fail "unconverted line: $line" }
  lappend output $line
}

set handoff [open $::env(TSD_HANDOFF) w]
puts $handoff "# $level, $mode mode, $corner corner: written by scripts/handoff_sdc.tcl from [file tail $::env(TSD_SDC)]"
puts $handoff "# on the routed database [file normalize $build/6_final.odb] and [file tail $::env(TSD_SPEF)]."
puts $handoff "# Port budgets count from these reference registers' clock arrivals (ns), which are added in:"
foreach label [lsort [dict keys $arrivals]] {
  lassign [dict get $arrivals $label] clock late early
  puts $handoff [format "#   %s %s late %.4f early %.4f" $clock $label $late $early]
}
puts $handoff [join $output \n]
close $handoff
puts "hand-off SDC $::env(TSD_HANDOFF): $converted budgets converted"
