# usage: TSD_BUILD=build/tsd_group/ci openroad -exit -no_init scripts/check_floorplan.tcl
# Holds a placed level and the settings it was built with to the floorplan
# and scan rules of the specification. Prints every miss and exits 1 on any.
set build $::env(TSD_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [expr {[info exists ::env(TSD_LEFS)] ? $::env(TSD_LEFS) : ""}] { read_lef $lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [expr {[info exists ::env(TSD_SLOW_LIBS)] ? $::env(TSD_SLOW_LIBS) : ""}] { read_liberty $lib }

set misses 0
proc check {condition message} {
  global misses
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "MISS  $message"
    incr misses
  }
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}
proc core_area {block} {
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {$area + [um [$box dx]] * [um [$box dy]]}]
  }
  return $area
}

# starting utilization, after scan replacement and before placement
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/2_2_scan.odb
set start_block [[$start_db getChip] getBlock]
if {[$start_block getName] eq "tsd_group"} {
  set start [expr {[cell_area $start_block] / [core_area $start_block]}]
  check {$start >= 0.57 && $start <= 0.70} [format "starting utilization %.3f, 0.58 at the freeze and at most 0.70 on the fixed outline" $start]
}

read_db $build/3_place.odb
set block [ord::get_db_block]
set design [$block getName]
set placed [expr {[cell_area $block] / [core_area $block]}]
check {$placed <= 0.75} [format "placed utilization %.3f, at most 0.75" $placed]
set core [$block getCoreArea]
set die [$block getDieArea]

# routing layers and supply pins
set tech [ord::get_db_tech]
set top_layer [expr {$design eq "tsd_group" ? "Metal4" : "Metal5"}]
set supply_layer [expr {$design eq "tsd_group" ? "Metal5" : "TopMetal2"}]
check {[$block getMinRoutingLayer] == [[$tech findLayer Metal2] getRoutingLevel]} "lowest signal routing layer Metal2"
check {[$block getMaxRoutingLayer] == [[$tech findLayer $top_layer] getRoutingLevel]} "highest signal routing layer $top_layer"
set supply_layers {}
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      } elseif {$level > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend high [$bterm getName]
      }
    }
  }
}

check {![llength $high]} "no signal pin above $top_layer ([lrange $high 0 9])"
check {[dict keys $supply_layers] eq $supply_layer} "supply pins on $supply_layer ([dict keys $supply_layers])"

# pin sides
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc side {bterm} {
  global die
  lassign [pin_centre $bterm] x y
  if {$x <= [um [$die xMin]] + 1.0} { return west }
  if {$x >= [um [$die xMax]] - 1.0} { return east }
  return inside
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$design eq "tsd_group"} {
    set wanted [expr {[regexp {^grp_(clk|soft|valid|lock)} $name] ? "west" : "east"}]
  } else {
    set wanted [expr {[regexp {^grp(_clk)?\d} $name] ? "west" : "east"}]
  }
  if {[side $bterm] ne $wanted} { lappend misplaced "$name ([side $bterm], not $wanted)" }
}
check {![llength $misplaced]} "pin sides, misplaced: [lrange $misplaced 0 9]"

if {$design eq "tsd_group"} {
  # each track's read port and chain ends beside its lane, lanes north to south
  set band [expr {[um [$core dy]] / 4}]
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^cw_data\[(\d+)\]$} $name -> bit]} {
      set track [expr {$bit / 50}]
    } elseif {![regexp {^(?:cw_valid|cw_ready|grp_soft)\[(\d+)\]$} $name -> track]} {
      continue
    }
    if {[string match grp_soft* $name]} { set track [expr {$track / 6}] }
    set y [lindex [pin_centre $bterm] 1]
    set low [expr {[um [$core yMax]] - ($track + 1) * $band}]
    if {$y < $low || $y > $low + $band} { lappend outside $name }
  }
  check {![llength $outside]} "lane pins inside their lane's band, outside: [lrange $outside 0 9]"
}

# macros and keep-outs
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
if {$design eq "tsd_group"} {
  check {![llength $blocks]} "no macro in the partition"
} else {
  set groups {}
  set banks {}
  foreach inst $blocks {
    check {[$inst getOrient] eq "R0"} "[$inst getName] unrotated ([$inst getOrient])"
    if {[[$inst getMaster] getName] eq "tsd_group"} { lappend groups $inst } else { lappend banks $inst }
  }
  check {[llength $groups] == 4 && [llength $banks] == 16} "four partitions and sixteen banks"
  set ranked {}
  foreach inst $groups {
    set strip [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
    check {$strip >= 0 && $strip <= 20.0} [format "[$inst getName] beside the west strip, %.1f um from the core edge" $strip]
    lappend ranked [list [[$inst getBBox] yMax] $inst]
  }
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  for {set index 0} {$index < [llength $ranked]} {incr index} {
    set inst [lindex $ranked $index 1]
    check {[string match "u_group$index" [$inst getName]]} "[$inst getName] is number $index from the north"
    if {$index > 0} {
      set channel [um [expr {[[[lindex $ranked [expr {$index - 1}] 1] getBBox] yMin] - [[$inst getBBox] yMax]}]]
      check {$channel <= 25.0} [format "channel above [$inst getName] %.2f um, at most 25" $channel]
    }
  }
  set corridor 1e9
  foreach inst $banks {
    check {[[$inst getBBox] xMax] == [$core xMax]} "[$inst getName] flush with the east core edge"
    set gap [um [expr {[[$inst getBBox] xMin] - [[[lindex $groups 0] getBBox] xMax]}]]
    set corridor [expr {min($corridor, $gap)}]
  }
  check {$corridor >= 80.0} [format "corridor between partitions and banks %.1f um, at least 80" $corridor]

  # no cell in a channel or in a block's halo, 10 um along and 2.4 um across
  set intruders 0
  set along [expr {10 * [$block getDbUnitsPerMicron]}]
  set across [expr {2.4 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $blocks {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $across && [$box xMin] < [$keep xMax] + $across &&
          [$box yMax] > [$keep yMin] - $along && [$box yMin] < [$keep yMax] + $along} {
        incr intruders
        break
      }
    }
  }
  check {$intruders == 0} "no cell in a channel or halo ($intruders found)"

  # Every connected block pin centred on a track of the top. A Metal3 pin
  # needs its centre on a Metal3 track. The banks' Metal2 pins follow the
  # macro's bit pitch across, so their centres are held to a Metal3 track,
  # where the router's jogs to them run. Off-grid pins left jogs that every
  # later incremental route stopped on (DRT-1010).
  proc on_track {block layer_name along value} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$grid eq "NULL"} { return 0 }
    set patterns [expr {$along eq "y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
    for {set index 0} {$index < $patterns} {incr index} {
      lassign [expr {$along eq "y" ? [$grid getGridPatternY $index] : [$grid getGridPatternX $index]}] origin count step
      if {$value >= $origin && ($value - $origin) % $step == 0 && ($value - $origin) / $step < $count} { return 1 }
    }
    return 0
  }
  foreach inst $blocks {
    lassign [$inst getOrigin] origin_x origin_y
    set off {}
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {![string match Metal* $layer]} continue
          set y [expr {$origin_y + ([$box yMin] + [$box yMax]) / 2}]
          incr pins
          if {![on_track $block Metal3 y $y]} {
            lappend off [format "%s on %s at y %.3f" [[$iterm getMTerm] getName] $layer [um $y]]
          }
        }
      }
    }
    check {![llength $off] && $pins > 0} "[$inst getName]: $pins pin centres on Metal3 tracks, off: [llength $off] [lrange $off 0 2]"
  }
}

# scan chains: one clock domain each, none ends on a synchronizer's first stage
read_sdc [expr {$design eq "tsd_group" ? "constraints/tsd_group_func.sdc" : "constraints/tsd_top_func.sdc"}]
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -edge_triggered] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
# the next scan flop on a net, through any buffers that repair put in
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return NULL
}
proc reaches_port {net pattern} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[regexp $pattern [$bterm getName]]} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
      }
    }
  }
  return ""
}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set clocks {}
  set length 0
  set last NULL
  while {[set next [next_flop $net]] ne "NULL"} {
    set last $next
    incr length
    if {[dict exists $domain [$next getName]]} { dict set clocks [dict get $domain [$next getName]] 1 }
    set net [[$next findITerm Q] getNet]
    if {$length > $scan_flops} break
  }
  if {!$length} continue
  incr chained $length
  set out [reaches_port $net {^scan_out\[}]
  check {$out eq "scan_out\[$chain\]"} "chain $chain ends on $out"
  check {[dict size $clocks] == 1} "chain $chain of $length flops on one clock ([dict keys $clocks])"
  set first 0
  set data [[$last findITerm D] getNet]
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} continue
    set source [[$iterm getInst] getName]
    if {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$last getName]]} { set first 1 }
  }
  foreach port [$data getBTerms] {
    if {[regexp {^grp\d?_lock$} [$port getName]]} { set first 1 }
  }
  check {!$first} "chain $chain does not end on a synchronizer's first stage ([$last getName])"
}
check {$chained == $scan_flops} "every scan flop on a chain ($chained of $scan_flops)"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses in $build"
  exit 1
}
puts "FLOORPLAN CHECK PASSED: $build"
