set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# clock domains
# a register behind a divider gate carries clk_dpd and its divided clock, whose latest arrival at
# the pin mixes the two, so the trees are measured on clk_dpd alone with the divided clocks taken
# out, and each register keeps the domain of the tap that feeds it
proc below {net_name} {
  set nets [list $net_name]
  set pending [list $net_name]
  while {[llength $pending] > 0} {
    set net [[ord::get_db_block] findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets [$output getName]
        lappend pending [$output getName]
      }
    }
  }
  return $nets
}

set ::domain_of [dict create]
set ::tree_nets [dict create]
dict for {root domain} $::root_domain {
  dict set ::tree_nets $root [below $root]
  foreach name [dict get $::tree_nets $root] {
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set ::domain_of [$iterm getName] $domain
      }
    }
  }
}
delete_generated_clock [get_clocks {clk_obs clk_cfg}]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

proc is_register {iterm} {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

proc domain_of {pin_name} {
  if {[dict exists $::domain_of $pin_name]} {
    return [dict get $::domain_of $pin_name]
  }
  return clk_dpd
}

proc flop_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_dpd] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[is_register $iterm] && [domain_of [$iterm getName]] eq $clock} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc report_trees {title} {
  set lines [list $title]
  foreach clock {clk_dpd clk_obs clk_cfg} {
    set arrivals [flop_arrivals $clock]
    lappend lines [format "  %s insertion %.1f skew %.1f mean %.1f flops %d" $clock \
      [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      [mean $arrivals] [llength $arrivals]]
  }
  foreach root $::tree_roots {
    set net [[ord::get_db_block] findNet $root]
    set arrivals {}
    foreach name [dict get $::tree_nets $root] {
      foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        if {[$iterm isInputSignal] && [is_register $iterm]} {
          lappend arrivals [pin_arrival $iterm]
          set domain [domain_of [$iterm getName]]
        }
      }
    }
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set start [get_property [lindex [get_pins -of_objects [get_nets [[$input getNet] getName]]] 0] arrival_max_rise]
    if {[llength $arrivals] > 0} {
      lappend lines [format "    %-28s %-8s driver input %.1f, registers %d: min %.1f mean %.1f max %.1f" $root \
        $domain $start [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [mean $arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  foreach line $lines {
    puts $line
  }
  return $lines
}

proc map_pins {} {
  set ::sta_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set ::sta_pins [[sta::sta_to_db_pin $pin] getName] $pin
  }
}

proc pin_arrival {iterm} {
  if {![dict exists $::sta_pins [$iterm getName]]} {
    map_pins
  }
  return [get_property [dict get $::sta_pins [$iterm getName]] arrival_max_rise]
}

map_pins
set report [report_trees "trees as built, slow corner, ps"]

# group balance
# the tree builder gives each group its own depth, so a group that arrives more than 10 ps ahead of
# the latest group of its clock (groups of 50 registers or more) gets a smaller group cell, the
# size that brings its mean nearest to 5 ps ahead of that group
proc group_mean {root} {
  set arrivals {}
  foreach name [dict get $::tree_nets $root] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
      if {[$iterm isInputSignal] && [is_register $iterm]} {
        lappend arrivals [pin_arrival $iterm]
      }
    }
  }
  return [list [mean $arrivals] [llength $arrivals]]
}

set sizes(BUF) {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set sizes(ICG) {ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx1_ASAP7_75t_L}
set balance_lines {}
foreach domain {clk_dpd clk_obs clk_cfg} {
  set latest 0.0
  set means [dict create]
  dict for {root root_domain} $::root_domain {
    if {$root_domain ne $domain} {
      continue
    }
    lassign [group_mean $root] group_mean count
    dict set means $root $group_mean
    if {$count >= 50} {
      set latest [expr {max($latest, $group_mean)}]
    }
  }
  set target [expr {$latest - 5.0}]
  dict for {root group_mean} $means {
    if {$group_mean >= $latest - 10.0} {
      continue
    }
    set cell [[[$block findNet $root] getFirstOutput] getInst]
    set original [[$cell getMaster] getName]
    set family [string range $original 0 2]
    set best [list [expr {abs($group_mean - $target)}] $original $group_mean]
    foreach master $sizes($family) {
      if {$master eq $original || [lsearch -exact $sizes($family) $master] < [lsearch -exact $sizes($family) $original]} {
        continue
      }
      $cell swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set now [lindex [group_mean $root] 0]
      if {abs($now - $target) < [lindex $best 0]} {
        set best [list [expr {abs($now - $target)}] $master $now]
      }
      if {$now > $target} {
        break
      }
    }
    $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    lappend balance_lines [format "  %s %s: %s to %s, mean %.1f to %.1f (latest group %.1f)" $domain $root \
      $original [lindex $best 1] $group_mean [lindex $best 2] $latest]
  }
}
estimate_parasitics -placement
foreach line $balance_lines {
  puts $line
}
set report [concat $report $balance_lines [report_trees "trees with the groups balanced, slow corner, ps"]]

# register-file clock pins
# each pin gets a buffer of its own on the net of its clock's tree, below the same gate, that is
# expected to bring it closest to 30 ps ahead of the registers of its clock within 30 um
proc nearby_arrivals {clock x y} {
  set radius [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_dpd] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_register $iterm] || [domain_of [$iterm getName]] ne $clock} {
      continue
    }
    lassign [$iterm getAvgXY] found fx fy
    if {abs($fx - $x) + abs($fy - $y) < $radius} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

set macro_lines {}
set placed {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin source
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[string match clk_* $source]} {
    set clock $source
    set roots [dict get $::group_roots $clock]
  } else {
    set roots [dict get $::gate_nets $source]
    set clock [dict get $::root_domain [lindex $roots 0]]
  }
  set candidates {}
  foreach root $roots {
    lappend candidates {*}[dict get $::tree_nets $root]
  }
  lassign [$iterm getAvgXY] found px py
  set fanin [nearby_arrivals $clock $px $py]
  if {[llength $fanin] == 0} {
    set fanin [flop_arrivals $clock]
  }
  set target [expr {[mean $fanin] - 30.0}]

  set measured {}
  foreach candidate $candidates {
    set arrivals {}
    set nearest 1e9
    set tap {}
    foreach sta_pin [get_pins -of_objects [get_nets $candidate]] {
      if {[get_property $sta_pin direction] ne "input"} {
        continue
      }
      lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] found lx ly
      set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set tap [list $lx $ly]
      }
      lappend arrivals [get_property $sta_pin arrival_max_rise]
    }
    if {[llength $arrivals] > 0} {
      # the pin's own buffer sits at the net's load nearest to the pin and drives the wire from
      # there: about 20 ps, and about 0.35 ps a um of wire at the slow corner
      set predicted [expr {[mean $arrivals] + 20.0 + 0.35 * $nearest}]
      lappend measured [list [expr {abs($predicted - $target)}] $candidate $tap $predicted $nearest]
    }
  }

  # only the nets with a load within 30 um of the pin, or within 10 um of the nearest one, since
  # a net whose loads are all far off brings the pin late over its long wire
  set closest [tcl::mathfunc::min {*}[lmap entry $measured {lindex $entry 4}]]
  set near {}
  foreach entry $measured {
    if {[lindex $entry 4] <= max(30.0, $closest + 10.0)} {
      lappend near $entry
    }
  }
  if {$near eq ""} {
    utl::error FLW 974 "No tree net found for $inst_name/$pin ($source)."
  }
  set index 0
  while {[$block findInst clock_macro_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_macro_$index]
  set output [odb::dbNet_create $block clock_macro_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setPlacementStatus PLACED

  # the estimate misses by up to 30 ps, so the best six are tried in turn and measured, and the
  # first that brings the pin 20 to 40 ps ahead is kept, or else the nearest to 30 ps
  set tried {}
  foreach entry [lrange [lsort -real -index 0 $near] 0 5] {
    lassign $entry miss candidate tap
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$block findNet $candidate]
    $buffer setLocation {*}$tap
    estimate_parasitics -placement
    set arrival [get_property [lindex [get_pins -of_objects [get_nets clock_macro_${index}_net] -filter "direction == input"] 0] arrival_max_rise]
    set lead [expr {[mean $fanin] - $arrival}]
    lappend tried [list [expr {abs($lead - 30.0)}] $candidate $tap]
    if {$lead >= 20.0 && $lead <= 40.0} {
      break
    }
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss candidate tap
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$block findNet $candidate]
  $buffer setLocation {*}$tap
  lappend placed [list $inst_name $pin $clock $fanin clock_macro_${index}_net $candidate]
}
detailed_placement
estimate_parasitics -placement
foreach entry $placed {
  lassign $entry inst_name pin clock fanin net_name feed
  set arrival 0.0
  foreach sta_pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $sta_pin direction] eq "input"} {
      set arrival [get_property $sta_pin arrival_max_rise]
    }
  }
  lappend macro_lines [format "  %s/%s %s from %s: arrival %.1f, registers %.1f (%d)" $inst_name $pin \
    $clock $feed $arrival [mean $fanin] [llength $fanin]]
}
foreach line $macro_lines {
  puts $line
}

set report [concat $report $macro_lines [report_trees "trees with the register files, slow corner, ps"]]
set file [open $::env(REPORTS_DIR)/cts_clocks.txt w]
puts $file [join $report "\n"]
close $file

# constraints with the tree
# the port budgets take the mean arrivals once the tree is built, so the constraints are read again
unset_case_analysis [get_ports test_mode]
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair only
# with both corners loaded, the divided clocks take the slow corner's latency up to their gates
# at the fast corner too, so hold is repaired one corner at a time in flow/hold.tcl
# 20 ps of margin: routing took 10 to 30 ps from the placed slack in runs f02 and f03
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -digits 1
