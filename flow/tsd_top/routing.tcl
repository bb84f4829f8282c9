# Detailed routing of the top with antenna repair and a check that every pin
# is reached, shared by the route stage and the ECO stage. The caller has
# loaded the design, set the routing layers and placed the fill.

# A net that shares its name with a cell (the tree's delay cells and the
# partition output buffers, with their output nets) cannot be read back from
# Verilog, and its SPEF nodes read as that cell's pins, so its parasitics are
# dropped (STA-1652 on the partition output buffers' nets, past the message
# limit, in an ECO trial on the database of top_route_20). A net that carries a port's name
# without reaching the port (a tie that synthesis named after scan_out[20]
# before the chain took the port) is joined to the port by the written
# netlist's assign. Both are renamed.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    set port [$block findBTerm $name]
    set foreign [expr {$port ne "NULL" && [$port getNet] ne $net}]
    if {[$block findInst $name] ne "NULL" || $foreign} {
      $net rename "${name}_net"
      incr renamed
    }
  }
  puts "nets renamed apart from cells: $renamed"
}

# Pins that no wire of their own net touches: each net's wire segments and
# via enclosures by layer, against the shapes of each of its pins on the same
# layer. A net with no wire and more than one pin counts each pin. The sign-off
# read one such pin in top_signoff_11 (chain_in[499] at the input of an
# antenna split buffer); this finds it in the route stage's database of that
# run in about 8 s.
proc pin_opens {nets} {
  set opens {}
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms < 2} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      foreach iterm [$net getITerms] { lappend opens [list $net $iterm] }
      continue
    }
    set rects [dict create]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      while {[$walker getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          lassign [$shape getViaXY] vx vy
          foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            dict lappend rects [$layer getName] [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
              [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        } else {
          dict lappend rects [[$shape getTechLayer] getName] \
            [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach iterm [$net getITerms] {
      set touched 0
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$touched || $layer eq "NULL" || ![dict exists $rects [$layer getName]]} continue
        set ax0 [$rect xMin]; set ay0 [$rect yMin]
        set ax1 [$rect xMax]; set ay1 [$rect yMax]
        foreach r [dict get $rects [$layer getName]] {
          lassign $r bx0 by0 bx1 by1
          if {$bx0 <= $ax1 && $ax0 <= $bx1 && $by0 <= $ay1 && $ay0 <= $by1} { set touched 1; break }
        }
      }
      if {!$touched} { lappend opens [list $net $iterm] }
    }
  }
  return $opens
}

# Destroys the wires of the nets with open pins, names them, and returns how
# many nets lost their wires.
proc unroute_open_nets {} {
  set nets {}
  foreach open [pin_opens [[ord::get_db_block] getNets]] {
    lassign $open net iterm
    puts "open pin: [$net getName] at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set nets $net 1
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return [dict size $nets]
}

# Cell locations, to find the cells that a repair moved under routed wires.
proc cell_locations {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set places $inst [$inst getLocation]
  }
  return $places
}

# Every net on a cell that moved since the snapshot is routed again.
proc unroute_moved {places} {
  set nets {}
  dict for {inst location} $places {
    if {[$inst getLocation] eq $location} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets $net 1
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  if {[dict size $nets]} { puts "moved cells: [dict size $nets] nets routed again" }
}

# nets over the antenna rule, each with the gate pins that break it
proc antenna_violations {file} {
  check_antennas -report_file $file
  set found {}
  set net ""
  set pin ""
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    regexp {^Net:\s+(\S+)} $line -> net
    regexp {^\s+Pin:\s+(\S+)} $line -> pin
    if {[string match *VIOLATED* $line]} {
      if {![dict exists $found $net]} { dict set found $net {} }
      dict set found $net [lsort -unique [concat [dict get $found $net] [list $pin]]]
    }
  }
  close $channel
  return $found
}

# A net that breaks the rule again after two rounds of diodes gets a buffer in
# front of each gate that breaks it. chain_in[582] of run top_route_18 kept
# 465 against 200 on Metal2 through eight rounds: its 490 um Metal2 run went
# straight into the gate, while each new diode was joined on Metal3, above
# the run, and protected nothing. The buffer's larger input takes the run
# (sg13g2_buf_8, 3.4 times the gate area of a 1x input), and its output
# reaches the gate over a few microns. Both nets lose their wires.
proc split_antenna_nets {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
  global_route -start_incremental
  dict for {name pins} $nets {
    foreach pin $pins {
      set sta_pin [get_pins -quiet $pin]
      if {![llength $sta_pin]} continue
      lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] -> x y
      set net [get_nets -of_objects $sta_pin]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $sta_pin \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name antenna_split -net_name antenna_split
      incr split
    }
  }

  # Only the new buffers move, since every other cell's wires are routed.
  # They are told apart by name in the database, where a buffer in a
  # hierarchy carries escaped brackets that the timer's names lack.
  set locked {}
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { lappend added $inst; continue }
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "antenna: $split gate pins split from their nets"
}

# Detailed route, then rounds of diodes until no net breaks the antenna rule.
# Rounds found 335, 61, 14 and 5 nets in run top_route_5, and one net was
# still left after eight in top_route_18, so eight rounds are allowed, and a
# net found in three rounds is split. A split net has no wires when the
# round's diodes go in, so it gets none until it is routed and judged again.
# After every route, a net with a pin that no wire reaches loses its wires and
# the router runs again; the stage fails if one is left.
proc route_with_antennas {prefix options fill} {
  detailed_route {*}$options
  set seen {}
  for {set round 0} {$round < 8} {incr round} {
    set reroute [unroute_open_nets]
    set found [antenna_violations ${prefix}_antennas_$round.rpt]
    if {![dict size $found] && !$reroute} break
    remove_fillers
    set places [cell_locations]
    set again {}
    dict for {net pins} $found {
      dict incr seen $net
      if {[dict get $seen $net] >= 3} { dict set again $net $pins }
    }
    # a net seen three times is split by buffers; the others still get
    # diodes in the same round (top_route_21 let them wait a round, and more
    # nets then reached three sightings)
    if {[dict size $again]} { split_antenna_nets $again }
    if {[dict size $found] > [dict size $again]} {
      repair_antennas -iterations 1 -ratio_margin 20
    }
    unroute_moved $places
    filler_placement $fill
    global_connect
    detailed_route {*}$options
  }
  set left [unroute_open_nets]
  if {$left} {
    detailed_route {*}$options
    set left [unroute_open_nets]
    if {$left} { error "route: $left nets still have a pin that no wire reaches" }
  }
  check_antennas -report_file ${prefix}_antennas.rpt
}
