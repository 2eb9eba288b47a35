# Tree offsets on the routed wires, mended by slowing a capture clock cell in place.
# Sourced by flow/route_eco.tcl in a session of its own at the slow corner, on the extracted wires
# of the first detailed route, ahead of the repair rounds; the session then writes its edits like a
# repair session.
#
# The tree offset of a crossing is how much later the launching register's clock arrives than the
# capturing register's clock (specification, Clock pairs); the clock report checks it on the routed
# block against the bounds below. Routing adds to the offsets of the tree stage (run f18: 66.8 to
# 82.5 ps for clk_obs to clk_dpd, 129.4 to 140.9 ps for clk_cfg to clk_obs, at SS). Where a pair
# is over its bound less a margin, the clock cell that drives the capture pin of its worst crossing
# (a tree buffer, or the delay cell ahead of a unit gate) is given in turn each delay-cell master
# that fits in its place, and keeps the one that brings the pair within the margin with the least
# shift of the capture clock, provided that no other pair goes over its bound less the margin, no
# clock's latest register arrives later, no clock's skew grows past 80 ps less the margin (or at
# all where it is over), the cell's output slew stays within 60 ps, and setup and hold at the slow
# corner do not fall below the lesser of their former value and zero. The launch side is not sped
# up, since a faster cell is larger and would not fit in place.

# the bounds of the specification, Clock pairs, in ps
set ::tree_offset_bounds {
  clk_dpd>clk_obs 20 clk_dpd>clk_cfg 20 clk_obs>clk_dpd 80 clk_obs>clk_cfg 40
  clk_cfg>clk_dpd 60 clk_cfg>clk_obs 140
}
# the rerouted clock nets move the offset by a little
set ::tree_offset_margin 2.0
# a slowed cell keeps its output within sign-off's clock slew limit at TT, here at the slow corner
set ::tree_offset_clock_slew 60.0
set ::tree_offset_masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L}

# the crossing paths of each pair, as the clock report finds them: the launching clock pin (the pin
# after the startpoint on the data path) and the capturing clock pin; these are register and clock
# gate pins, which a swap of a buffer's master leaves as they are
proc offset_path_pins {} {
  set pins [dict create]
  foreach {pair bound} $::tree_offset_bounds {
    lassign [split $pair >] launch capture
    set ends {}
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
      set path_pins [[$path path] pins]
      set start [lindex $path_pins [expr {[lsearch -exact $path_pins [get_property $path startpoint]] + 1}]]
      lappend ends [list $start [[$path target_clk_path] pin]]
    }
    dict set pins $pair $ends
  }
  return $pins
}

# the late arrivals of the register clock pins, each clock's latest and skew over its flops, every
# pair's largest offset and its worst path, and the worst setup and hold slack
proc offset_figures {path_pins} {
  sta::find_timing
  set per_clock [dict create clk_dpd {} clk_obs {} clk_cfg {}]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set flop [regexp {^(SDF|DFF)} [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $per_clock $name]} {
        dict lappend per_clock $name [list $arrival $flop]
      }
    }
  }
  set figures [dict create]
  dict for {clock entries} $per_clock {
    set all [lmap entry $entries {lindex $entry 0}]
    set flops [lmap entry $entries {expr {[lindex $entry 1] ? [lindex $entry 0] : [continue]}}]
    dict set figures latest $clock [tcl::mathfunc::max {*}$all]
    dict set figures skew $clock [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
  }
  dict for {pair ends} $path_pins {
    set largest -1e9
    set worst {}
    foreach end $ends {
      lassign $end start capture
      set offset [expr {[get_property $start arrival_max_rise] - [get_property $capture arrival_max_rise]}]
      if {$offset > $largest} {
        set largest $offset
        set worst $end
      }
    }
    dict set figures offset $pair $largest
    dict set figures worst $pair $worst
  }
  dict set figures setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  dict set figures hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return $figures
}

proc offset_text {figures} {
  set parts {}
  foreach {pair bound} $::tree_offset_bounds {
    lappend parts [format "%s %.1f (bound %d)" $pair [dict get $figures offset $pair] $bound]
  }
  foreach clock {clk_dpd clk_obs clk_cfg} {
    lappend parts [format "%s latest %.1f skew %.1f" $clock [dict get $figures latest $clock] \
      [dict get $figures skew $clock]]
  }
  lappend parts [format "setup %.1f hold %.1f" [dict get $figures setup] [dict get $figures hold]]
  return [join $parts "; "]
}

# why a candidate is refused, or empty
proc offset_refusal {before after pair} {
  set reasons {}
  if {[dict get $after offset $pair] >= [dict get $before offset $pair]} {
    lappend reasons "$pair not smaller"
  }
  foreach {other bound} $::tree_offset_bounds {
    if {$other ne $pair && [dict get $after offset $other] > max([dict get $before offset $other], $bound - $::tree_offset_margin)} {
      lappend reasons [format "%s %.1f" $other [dict get $after offset $other]]
    }
  }
  foreach clock {clk_dpd clk_obs clk_cfg} {
    if {[dict get $after latest $clock] > [dict get $before latest $clock] + 0.05} {
      lappend reasons [format "%s latest %.1f" $clock [dict get $after latest $clock]]
    }
    if {[dict get $after skew $clock] > max([dict get $before skew $clock], 80.0 - $::tree_offset_margin)} {
      lappend reasons [format "%s skew %.1f" $clock [dict get $after skew $clock]]
    }
  }
  foreach kind {setup hold} {
    if {[dict get $after $kind] < min([dict get $before $kind], 0.0)} {
      lappend reasons [format "%s %.1f" $kind [dict get $after $kind]]
    }
  }
  return [join $reasons ", "]
}

# the cell that drives a capture clock pin, if it is a buffer or delay cell
proc capture_clock_cell {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] ni $::tree_offset_masters} {
    return ""
  }
  return $inst
}

proc repair_tree_offsets {} {
  set path_pins [offset_path_pins]
  set figures [offset_figures $path_pins]
  puts "tree offsets before: [offset_text $figures]"
  set tried [dict create]
  set changed 0
  while {1} {
    set over {}
    foreach {pair bound} $::tree_offset_bounds {
      if {[dict get $figures offset $pair] > $bound - $::tree_offset_margin} {
        lappend over $pair
      }
    }
    set pick ""
    foreach pair $over {
      set capture [lindex [dict get $figures worst $pair] 1]
      set cell [capture_clock_cell $capture]
      if {$cell eq "" || [dict exists $tried [$cell getName]]} {
        utl::warn FLW 913 [format "Tree offset %s %.1f ps at %s: no clock cell left to slow ahead of it." $pair \
          [dict get $figures offset $pair] [get_full_name $capture]]
        continue
      }
      set pick [list $pair $cell]
      break
    }
    if {$pick eq ""} {
      break
    }
    lassign $pick pair cell
    dict set tried [$cell getName] 1
    set bound [dict get $::tree_offset_bounds $pair]
    set original [$cell getMaster]
    set width [$original getWidth]
    set capture [lindex [dict get $figures worst $pair] 1]
    set arrival [get_property $capture arrival_max_rise]
    set output [get_pins -of_objects [get_cells [$cell getName]] -filter "direction == output"]
    set slew_before [get_property $output slew_max]
    set best ""
    foreach name $::tree_offset_masters {
      set master [[ord::get_db] findMaster $name]
      if {$master eq "NULL" || $master eq $original || [$master getWidth] > $width} {
        continue
      }
      $cell swapMaster $master
      set after [offset_figures $path_pins]
      set shift [expr {[get_property $capture arrival_max_rise] - $arrival}]
      set refusal [offset_refusal $figures $after $pair]
      set slew [get_property $output slew_max]
      if {$slew > max($slew_before, $::tree_offset_clock_slew)} {
        set refusal [string trimleft [format "%s, slew %.1f" $refusal $slew] ", "]
      }
      if {$refusal eq "" && [dict get $after offset $pair] > $bound - $::tree_offset_margin} {
        set refusal [format "%s %.1f, over %.1f" $pair [dict get $after offset $pair] \
          [expr {$bound - $::tree_offset_margin}]]
      }
      puts [format "tree offsets %s %s: capture clock %+.1f ps, %s" [$cell getName] $name $shift \
        [expr {$refusal eq "" ? "taken if least" : "refused: $refusal"}]]
      if {$refusal eq "" && ($best eq "" || $shift < [lindex $best 1])} {
        set best [list $master $shift $after]
      }
    }
    $cell swapMaster $original
    if {$best eq ""} {
      utl::warn FLW 913 [format "Tree offset %s %.1f ps: no master of %s meets it." $pair \
        [dict get $figures offset $pair] [$cell getName]]
      set figures [offset_figures $path_pins]
      continue
    }
    lassign $best master shift figures
    $cell swapMaster $master
    incr changed
    utl::info FLW 914 [format "Tree offset %s: %s made %s, capture clock %+.1f ps, offset %.1f ps (bound %d)." \
      $pair [$cell getName] [$master getName] $shift [dict get $figures offset $pair] $bound]
  }
  set figures [offset_figures $path_pins]
  puts "tree offsets after: [offset_text $figures]"
  return $changed
}
