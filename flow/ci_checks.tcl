# Holds a placed database to the integration rules. Every endpoint is
# constrained, every query of the SDC matches something, every macro is legal
# and every supply pin is connected. Each mode's SDC is read in its own session.
set build $::env(TSD_BUILD)
set sdc $::env(TSD_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [expr {[info exists ::env(TSD_LEFS)] ? $::env(TSD_LEFS) : ""}] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [expr {[info exists ::env(TSD_SLOW_LIBS)] ? $::env(TSD_SLOW_LIBS) : ""}] { read_liberty $lib }
read_db $build/3_place.odb

set failures {}
proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

# a query in the SDC that matches nothing is an error here
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ci_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found]} { fail "COMMAND $args matches nothing" }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} { fail "reading $sdc: $message" }

# constraints
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  fail "[lindex $problem 0] [lrange $problem 1 10]"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr unconnected
      if {$unconnected <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
if {$unconnected > 10} { fail "$unconnected supply pins unconnected in all" }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "grid of [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "CI CHECKS FAILED: [llength $failures] problems in $build/3_place.odb with $sdc"
  exit 1
}
puts "CI CHECKS PASSED: $build/3_place.odb with $sdc"
