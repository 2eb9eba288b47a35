# Balance between the trees, chosen from the crossing paths
# (specification, Clock trees, Balance between the trees).
# Sourced by flow/cts.tcl once each domain's own skew is balanced, with both corners loaded, the
# divided clocks taken out (every register then times against clk_dpd, which gives the same hold
# checks, since every divided edge is a clk_dpd edge) and placement parasitics.
#
# Each clk_dpd group (a group buffer or a unit gate with its tree) may be slowed by a delay cell,
# as in the skew balance. For each choice of cell, every clk_dpd group is timed with it at SS and
# FF, and the crossing endpoints (a register or register-file pin whose launching and capturing
# clocks are two different functional clocks) whose hold slack before repair lies under the
# repair margin are counted and charged to the clk_dpd group on their path. Each group then keeps
# the choice with the fewest such endpoints whose latest register stays within the tree-stage
# insertion ceiling, the earliest choice among equals. The candidates that were timed as a whole
# are written to the tree report.

# the tree-stage ceiling on clk_dpd insertion comes from the configuration (BALANCE_CEILING)
if {![info exists ::env(BALANCE_CEILING)] || ![string is double -strict $::env(BALANCE_CEILING)]} {
  utl::error FLW 908 "BALANCE_CEILING is not set to a time in ps."
}
set ::balance_ceiling $::env(BALANCE_CEILING)
# the port registers of a clock against the mean of its registers (specification, Ports)
set ::port_spread_limit 30.0
set ::functional_clocks {clk_dpd clk_obs clk_cfg}

# maps: each register's group, each clock pin's domain, the launching clock pins of each domain
proc balance_maps {placed} {
  set block [ord::get_db_block]
  set ::group_of [dict create]
  dict for {root names} $::tree_nets {
    foreach name $names {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [is_register $iterm]} {
          dict set ::group_of [[$iterm getInst] getName] $root
        }
      }
    }
  }
  set ::pin_domain [dict create]
  foreach entry $placed {
    lassign $entry inst_name pin clock
    dict set ::pin_domain [[[$block findInst $inst_name] findITerm $pin] getName] $clock
  }
  set ::launch_pins [dict create clk_dpd {} clk_obs {} clk_cfg {}]
  set ::flop_pins [dict create clk_dpd {} clk_obs {} clk_cfg {}]
  set pin_object [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set name [$iterm getName]
    if {[is_register $iterm]} {
      set domain [domain_of [$iterm getName]]
      dict set ::pin_domain $name $domain
      dict lappend ::flop_pins $domain $pin
      dict set pin_object $name $pin
    } elseif {[dict exists $::pin_domain $name]} {
      set domain [dict get $::pin_domain $name]
    } else {
      continue
    }
    dict lappend ::launch_pins $domain $pin
  }

  # port registers: those that the functional data ports reach or are reached from
  set inputs [get_ports {in_i[*] in_q[*] in_valid fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid
    pkt_in_data[*] pkt_in_valid pkt_out_ready}]
  set outputs [get_ports {out_i[*] out_q[*] out_valid obs_phase cfg_phase pkt_out_data[*] pkt_out_valid
    pkt_in_ready}]
  set ::port_registers [dict create clk_dpd {} clk_obs {} clk_cfg {}]
  set seen [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set clock_iterm [[sta::sta_to_db_inst [$pin instance]] findITerm CLK]
    if {$clock_iterm eq "NULL"} {
      continue
    }
    set clock_pin [$clock_iterm getName]
    if {[dict exists $seen $clock_pin]} {
      continue
    }
    dict set seen $clock_pin 1
    if {[dict exists $pin_object $clock_pin]} {
      dict lappend ::port_registers [dict get $::pin_domain $clock_pin] [dict get $pin_object $clock_pin]
    }
  }
}

# crossing endpoints under the repair margin at each corner, by ordered pair of clocks, each
# charged to its clk_dpd group; and every endpoint under the margin
proc hold_census {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set census [dict create pairs {} least {} groups {} total {}]
  foreach scene {slow fast} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 \
      -endpoint_path_count 1 -scenes $scene]
    dict set census total $scene [llength $ends]
    foreach launch $::functional_clocks {
      set ends [find_timing_paths -from [dict get $::launch_pins $launch] -path_delay min \
        -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -scenes $scene]
      foreach end $ends {
        set target [$end target_clk_path]
        if {$target eq "NULL" || $target eq ""} {
          continue
        }
        set capture_pin [[sta::sta_to_db_pin [$target pin]] getName]
        if {![dict exists $::pin_domain $capture_pin]} {
          continue
        }
        set capture [dict get $::pin_domain $capture_pin]
        if {$capture eq $launch} {
          continue
        }
        set slack [expr {[$end slack] * 1e12}]
        set pair "$launch>$capture"
        dict update census pairs pairs least least {
          dict incr pairs "$scene $pair"
          if {![dict exists $least "$scene $pair"] || $slack < [dict get $least "$scene $pair"]} {
            dict set least "$scene $pair" $slack
          }
        }
        if {$launch eq "clk_dpd"} {
          set register [[sta::sta_to_db_inst [[get_property $end startpoint] instance]] getName]
        } else {
          set register [[sta::sta_to_db_inst [[$target pin] instance]] getName]
        }
        if {[dict exists $::group_of $register]} {
          dict update census groups groups {
            dict lappend groups [dict get $::group_of $register] "$scene [get_full_name [$end pin]] $pair"
          }
        }
      }
    }
  }
  return $census
}

# arrivals of a list of clock pins at one corner
proc scene_arrivals {pins scene} {
  return [lmap pin $pins {scene_arrival $pin $scene}]
}

# insertion, skew, mean and port spread of each clock at SS and FF, flops only
proc tree_figures {} {
  set figures [dict create]
  foreach scene {slow fast} {
    foreach clock $::functional_clocks {
      set arrivals [scene_arrivals [dict get $::flop_pins $clock] $scene]
      set clock_mean [mean $arrivals]
      set spread 0.0
      foreach arrival [scene_arrivals [dict get $::port_registers $clock] $scene] {
        set spread [expr {max($spread, abs($arrival - $clock_mean))}]
      }
      dict set figures $scene $clock [list [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $clock_mean $spread \
        [llength [dict get $::port_registers $clock]]]
    }
  }
  return $figures
}

# the latest and mean arrival of each clk_dpd group at SS
proc group_spans {roots} {
  set spans [dict create]
  foreach root $roots {
    set arrivals {}
    foreach name [dict get $::tree_nets $root] {
      foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [is_register $iterm]} {
          lappend arrivals [pin_arrival $iterm]
        }
      }
    }
    dict set spans $root [list [tcl::mathfunc::max {*}$arrivals] [mean $arrivals] [llength $arrivals]]
  }
  return $spans
}

# the cell that a group already has ahead of it: its group buffer, or a delay cell of the skew
# balance ahead of a unit gate; empty where there is none
proc existing_delay_cell {root} {
  set driver [[[[ord::get_db_block] findNet $root] getFirstOutput] getInst]
  if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return $driver
  }
  set feed [[[$driver findITerm CLK] getNet] getFirstOutput]
  if {$feed ne "NULL" && [string match clocks/delay_* [[$feed getInst] getName]]} {
    return [$feed getInst]
  }
  return ""
}

proc charged {census root} {
  set keys {}
  if {[dict exists $census groups $root]} {
    set keys [lsort -unique [dict get $census groups $root]]
  }
  return [llength $keys]
}

# one line of the candidate table
proc candidate_lines {name census figures} {
  set lines [list "  candidate $name"]
  foreach scene {slow fast} {
    set parts {}
    foreach clock $::functional_clocks {
      lassign [dict get $figures $scene $clock] insertion skew clock_mean spread ports
      lappend parts [format "%s %.1f/%.1f/%.1f ports %.1f" $clock $insertion $skew $clock_mean $spread]
    }
    lappend lines "    $scene insertion/skew/mean: [join $parts {; }]"
    set parts {}
    set crossing 0
    foreach launch $::functional_clocks {
      foreach capture $::functional_clocks {
        if {$launch eq $capture} {
          continue
        }
        set key "$scene $launch>$capture"
        set count [expr {[dict exists $census pairs $key] ? [dict get $census pairs $key] : 0}]
        incr crossing $count
        if {$count > 0} {
          lappend parts [format "%s %d (least %.1f)" "$launch>$capture" $count [dict get $census least $key]]
        }
      }
    }
    lappend lines [format "    %s crossing endpoints under %s ps: %d%s; all endpoints under it: %d" $scene \
      $::env(HOLD_SLACK_MARGIN) $crossing [expr {[llength $parts] ? " ([join $parts {, }])" : ""}] \
      [dict get $census total $scene]]
  }
  return $lines
}

proc crossing_total {census} {
  set total 0
  dict for {key count} [dict get $census pairs] {
    incr total $count
  }
  return $total
}

# a candidate timed as it stands
proc time_candidate {placed name} {
  balance_maps $placed
  estimate_parasitics -placement
  return [candidate_lines $name [hold_census] [tree_figures]]
}

proc balance_from_crossings {placed} {
  set block [ord::get_db_block]
  balance_maps $placed
  set roots {}
  dict for {root domain} $::root_domain {
    if {$domain eq "clk_dpd"} {
      lappend roots $root
    }
  }
  set lines {}

  # candidate: each domain's own skew balanced, no group slowed further
  estimate_parasitics -placement
  set census [hold_census]
  set options [dict create none [list $census [group_spans $roots]]]
  lappend lines {*}[candidate_lines "skew balance only" $census [tree_figures]]

  # every group with each delay cell in turn
  set cells [dict create]
  foreach root $roots {
    set existing [existing_delay_cell $root]
    set original [expr {$existing eq "" ? "" : [[$existing getMaster] getName]}]
    set cell [delay_cell $root]
    dict set cells $root [list $cell $original]
  }
  foreach master $::delay_masters {
    dict for {root entry} $cells {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    dict set options $master [list [hold_census] [group_spans $roots]]
  }

  # each group's choice
  # a group whose every cell ends over the ceiling takes the earliest one. No choice takes a group
  # more than 65 ps ahead of the latest group of 50 registers or more, the skew step's rule: a
  # unit gate that the skew step had slowed got a faster cell here, which put the clk_dpd skew at
  # 100.7 ps and undid the whole choice (try t03).
  set skew_floor 0.0
  dict for {root span} [lindex [dict get $options none] 1] {
    lassign $span latest group_mean registers
    if {$registers >= 50} {
      set skew_floor [expr {max($skew_floor, $group_mean - 65.0)}]
    }
  }
  set choice [dict create]
  foreach root $roots {
    set best ""
    set earliest ""
    dict for {option entry} $options {
      lassign $entry census spans
      lassign [dict get $spans $root] latest group_mean registers
      set count [charged $census $root]
      lappend lines [format "    %s with %s: latest %.1f, mean %.1f, %d crossing endpoints charged" $root $option \
        $latest $group_mean $count]
      if {$option ne "none" && $group_mean < $skew_floor} {
        continue
      }
      if {$earliest eq "" || $latest < [lindex $earliest 3]} {
        set earliest [list $option $count $group_mean $latest]
      }
      if {$latest > $::balance_ceiling} {
        continue
      }
      if {$best eq "" || $count < [lindex $best 1] || ($count == [lindex $best 1] && $group_mean < [lindex $best 2])} {
        set best [list $option $count $group_mean]
      }
    }
    if {$best eq ""} {
      set best [lrange $earliest 0 2]
      lappend lines [format "  %s: no cell keeps it within %.1f, so it takes the earliest (%s, latest %.1f)" $root \
        $::balance_ceiling [lindex $earliest 0] [lindex $earliest 3]]
    }
    dict set choice $root $best
  }

  # apply it
  set kept [dict create]
  dict for {root entry} $cells {
    lassign $entry cell original
    set option [lindex [dict get $choice $root] 0]
    set name [$cell getName]
    if {$option eq "none"} {
      if {$original eq ""} {
        remove_delay_cell $cell
      } else {
        $cell swapMaster [[ord::get_db] findMaster $original]
      }
    } else {
      $cell swapMaster [[ord::get_db] findMaster $option]
      dict set kept $name $original
    }
    lappend lines [format "  crossings %s: %s %s, %d crossing endpoints charged" $root $name $option \
      [lindex [dict get $choice $root] 1]]
  }
  estimate_parasitics -placement
  set census [hold_census]
  set figures [tree_figures]
  lappend lines {*}[candidate_lines "each clk_dpd group from its crossing paths" $census $figures]

  # the choice must keep the skew and the clk_dpd port registers, or the skew step stands alone
  set misses {}
  foreach scene {slow fast} {
    foreach clock $::functional_clocks {
      lassign [dict get $figures $scene $clock] insertion skew clock_mean spread
      if {$skew > 80.0} {
        lappend misses [format "%s skew %.1f at %s" $clock $skew $scene]
      }
    }
    lassign [dict get $figures $scene clk_dpd] insertion skew clock_mean spread
    if {$spread > $::port_spread_limit} {
      lappend misses [format "clk_dpd port registers %.1f from the mean at %s" $spread $scene]
    }
  }
  if {[llength $misses] > 0} {
    dict for {name original} $kept {
      set cell [$block findInst $name]
      if {$original eq ""} {
        remove_delay_cell $cell
      } else {
        $cell swapMaster [[ord::get_db] findMaster $original]
      }
    }
    estimate_parasitics -placement
    lappend lines "  the choice is undone, as it gives [join $misses {, }]"
  }
  return $lines
}
