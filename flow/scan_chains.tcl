# Stitch the scan flops of one clock domain into chains, split north to south
# into equal lengths and ordered in strips that alternate direction. A
# synchronizer's first stage is always followed by its own second stage, so
# no chain ends on a first stage and a first stage feeds one flop only.
proc stitch_chains {clock chains async_ports} {
  set block [ord::get_db_block]

  set domain {}
  foreach clock_object [all_clocks] {
    set clock_name [get_name $clock_object]
    foreach cell [all_registers -clock [get_clocks $clock_name] -edge_triggered] {
      dict set domain [[sta::sta_to_db_inst $cell] getName] $clock_name
    }
  }

  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} continue
    lappend flops $inst
  }

  # first stages and their successors
  set follower {}
  foreach inst $flops {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} continue
    set first 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $async_ports} { set first 1 }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [[$iterm getInst] getName]
      if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set first 1 }
      if {[dict exists $domain $driver] && [dict get $domain $driver] ne $clock} { set first 1 }
    }
    if {!$first} continue
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "D"} continue
      set next [$iterm getInst]
      if {[lsearch -exact $flops $next] >= 0 && ![dict exists $follower [$inst getName]]} {
        dict set follower [$inst getName] $next
      }
    }
  }
  set followers [dict values $follower]

  # north to south, equal lengths
  set ranked {}
  foreach inst $flops {
    if {$inst in $followers} continue
    lappend ranked [list [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0] $inst]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  set count [llength $ranked]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $count / [llength $chains]}]
    set last [expr {($index + 1) * $count / [llength $chains] - 1}]
    set members [lrange $ranked $first $last]
    incr index

    # strips of about 20 flops, an even number so the chain ends on the side it starts
    set top [lindex $members 0 0]
    set bottom [lindex $members end 0]
    set strips [expr {max(2, 2 * round([llength $members] / 40.0))}]
    set height [expr {max(1.0, ($top - $bottom + 1.0) / $strips)}]
    set ordered {}
    foreach member $members {
      lassign $member y x inst
      set strip [expr {min($strips - 1, int(($top - $y) / $height))}]
      set key [expr {$strip % 2 ? $x : -$x}]
      lappend ordered [list $strip $key $inst]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach item $ordered {
      set inst [lindex $item 2]
      foreach link [list $inst {*}[expr {[dict exists $follower [$inst getName]] ? [list [dict get $follower [$inst getName]]] : {}}]] {
        [$link findITerm SCD] connect $previous
        set previous [[$link findITerm Q] getNet]
        incr length
      }
    }

    # the chain's last Q drives scan_out in place of the constant from synthesis
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {[$old getITermCount] == 1 && [llength [$old getBTerms]] == 0} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
    puts "chain $chain: $clock, $length flops"
  }
}
