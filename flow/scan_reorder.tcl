# Scan chains reordered after the clock tree, each within the chain that global placement
# stitched, so that membership, domain and length stay as the floorplan check found them.
# Sourced by flow/cts.tcl after the balance and before hold repair, unless SCAN_REORDER is 0.

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[chain_loads $output]
      }
    }
  }
  return $loads
}

# the pin that moves to the new last flop: walking back from the scan_out port through buffers
# towards the last flop's QN net, the last pin before a net that has any other load, so that
# only the port's own branch moves and no functional load changes its driver (in try h09 the tail
# was the first buffer on the QN net, which also drove a functional gate, and
# packets/pkt_out_data[18] lost that load's source); "" if the port is not reached from the net
proc tail_load {net port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set pin $port
  set current [$port getNet]
  set moving 1
  while {$current ne $net} {
    if {$current eq "NULL" || [$current getFirstOutput] eq "NULL"} {
      return ""
    }
    set driver [[$current getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    if {$moving && [sink_count $current] != 1} {
      set moving 0
    }
    if {$moving} {
      set pin [$driver findITerm A]
    }
    set current [[$driver findITerm A] getNet]
  }
  return $pin
}

proc sink_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# every net from the pin to the scan_out port has that path as its only load
proc scan_only {pin port_name} {
  if {[string match *dbBTerm $pin]} {
    return [expr {[$pin getName] eq $port_name}]
  }
  set net [[[$pin getInst] findITerm Y] getNet]
  while {$net ne "NULL" && [sink_count $net] == 1} {
    if {[llength [$net getBTerms]] == 1} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $port_name}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next $iterm
      }
    }
    if {![regexp {^(BUF|HB)} [[[$next getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$next getInst] findITerm Y] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# nearest neighbour walk over flops from a point
proc walk_from {flops point} {
  set order {}
  set left $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $left {
      set d [distance $point [centre $flop]]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    set flop [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $flop
    set point [centre $flop]
  }
  return $order
}

# a flop's clock arrival at FF, from the tree stage's map of pins
proc fast_arrival {flop} {
  set iterm [$flop findITerm CLK]
  if {![dict exists $::sta_pins [$iterm getName]]} {
    map_pins
  }
  return [scene_arrival [dict get $::sta_pins [$iterm getName]] fast]
}

proc reorder_chains {} {
  set block [ord::get_db_block]
  set lines {}
  set head_lines {}
  set arrivals {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend arrivals [fast_arrival $inst]
    }
  }
  set ::scan_reference [expr {[tcl::mathop::+ 0.0 {*}$arrivals] / [llength $arrivals]}]
  set hops_before 0
  set hops_after 0
  for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set head_net [$port getNet]
    set loads [chain_loads $head_net]
    set flops {}
    while {[llength $loads] == 1} {
      set flop [[lindex $loads 0] getInst]
      lappend flops $flop
      set loads [chain_loads [[$flop findITerm QN] getNet]]
    }
    if {[llength $loads] != 0} {
      utl::error FLW 990 "Chain $index forks after [llength $flops] flops."
    }
    set domains [lsort -unique [lmap flop $flops {domain_of [[$flop findITerm CLK] getName]}]]
    if {[llength $domains] != 1} {
      utl::error FLW 991 "Chain $index holds registers of [join $domains {, }]."
    }
    set first_si [[lindex $flops 0] findITerm SI]
    set head_source [$first_si getNet]
    set tail [tail_load [[[lindex $flops end] findITerm QN] getNet] "scan_out\[$index\]"]
    if {$tail eq ""} {
      utl::error FLW 992 "Chain $index does not reach scan_out\[$index\]."
    }
    if {![scan_only $tail "scan_out\[$index\]"]} {
      utl::error FLW 988 "Chain $index: the pin that would move to the new last flop,\
[$tail getName], also drives functional loads."
    }

    # the head: the scan_in data arrive at the mean register arrival (the scan constraints'
    # reference), so the head is the flop with the earliest arrival at FF among the chain's flops
    # within 20 um of the flop nearest the port, which keeps the port's wire short
    set port_box [$port getBBox]
    set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
      [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    set nearest [tcl::mathfunc::min {*}[lmap flop $flops {distance $port_point [centre $flop]}]]
    set reach [expr {$nearest + 20 * [$block getDbUnitsPerMicron]}]
    set old_head [lindex $flops 0]
    set head $old_head
    set head_arrival [fast_arrival $head]
    foreach flop $flops {
      if {[distance $port_point [centre $flop]] <= $reach} {
        set arrival [fast_arrival $flop]
        if {$arrival < $head_arrival} {
          set head $flop
          set head_arrival $arrival
        }
      }
    }
    lappend head_lines [format "  scan chain %d head: %s at %.1f ps (FF), before %s at %.1f ps; scan_in reference %.1f ps, budget %+.1f ps" \
      $index [$head getName] $head_arrival [$old_head getName] [fast_arrival $old_head] $::scan_reference \
      [expr {$::scan_reference - $head_arrival}]]

    # leaf groups, visited from the head's, each walked from its flop nearest the last one
    set groups [dict create]
    foreach flop $flops {
      if {$flop ne $head} {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
      }
    }
    set head_group [[[$head findITerm CLK] getNet] getName]
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
        incr hops_before
      }
    }
    set point [centre $head]
    set order [list $head]
    if {[dict exists $groups $head_group]} {
      set walk [walk_from [dict get $groups $head_group] $point]
      lappend order {*}$walk
      set point [centre [lindex $walk end]]
      dict unset groups $head_group
    }
    set left [dict keys $groups]
    while {[llength $left] > 0} {
      set best 0
      set best_distance 1e18
      set position 0
      foreach name $left {
        foreach flop [dict get $groups $name] {
          set d [distance $point [centre $flop]]
          if {$d < $best_distance} {
            set best_distance $d
            set best $position
          }
        }
        incr position
      }
      set name [lindex $left $best]
      set left [lreplace $left $best $best]
      set walk [walk_from [dict get $groups $name] $point]
      lappend order {*}$walk
      set point [centre [lindex $walk end]]
    }
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 989 "Chain $index: [llength $order] flops reordered of [llength $flops]."
    }
    foreach previous [lrange $order 0 end-1] next [lrange $order 1 end] {
      if {[[$previous findITerm CLK] getNet] ne [[$next findITerm CLK] getNet]} {
        incr hops_after
      }
    }

    # restitch: SDFH has only QN, so each flop still shifts in the inverse of the one before
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    $tail disconnect
    set previous $head_source
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    $tail connect $previous
    lappend lines [format "  scan chain %d: %s, %d flops in %d leaf groups" $index [lindex $domains 0] \
      [llength $order] [dict size $groups]]
  }
  lappend lines "  scan hops between leaf groups: $hops_before before, $hops_after after"
  lappend lines {*}$head_lines
  return $lines
}
