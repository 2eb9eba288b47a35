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

# register-file clock pins
# each pin gets a buffer of its own on a net of its clock's tree, below the same gate, chosen from
# its arrivals at both corners: the lead over the registers of its clock within 30 um should lie in
# the window of each corner (the specification, Clock trees)
set ::windows {slow {10.0 150.0} fast {10.0 150.0}}

proc scene_arrival {pin scene} {
  sta::redirect_string_begin
  sta::report_arrival -scene $scene $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> arrival]} {
    utl::error FLW 977 "No rising arrival at [get_full_name $pin] in scene $scene."
  }
  return $arrival
}

proc nearby_pins {clock x y} {
  set radius [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pins {}
  foreach pin [all_registers -clock_pins -clock clk_dpd] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_register $iterm] || [domain_of [$iterm getName]] ne $clock} {
      continue
    }
    lassign [$iterm getAvgXY] found fx fy
    if {abs($fx - $x) + abs($fy - $y) < $radius} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pins_mean {pins scene} {
  return [mean [lmap pin $pins {scene_arrival $pin $scene}]]
}

proc window_miss {leads} {
  set miss 0.0
  foreach scene {slow fast} {
    lassign [dict get $::windows $scene] low high
    set centre [expr {($low + $high) / 2.0}]
    set miss [expr {max($miss, abs([dict get $leads $scene] - $centre) / (($high - $low) / 2.0))}]
  }
  return $miss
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

  # a pin on a divided clock itself gets a divider copy of its own beside it, clocked from a net
  # of the clk_dpd trees, because the divided groups near the banks are few and far off (bank
  # write clocks 55 to 70 ps late in try g11). The copy stays at the pin and the tree net drives
  # the wire to it: an ICGx2 at the tree net driving that wire took 90 ps (try g27).
  set own_copy [expr {$source in {clk_obs clk_cfg}}]
  if {$own_copy} {
    set roots [dict get $::group_roots clk_dpd]
  }

  # the tap nets ahead of the group buffers are candidates too, as they give the largest leads,
  # but never the net ahead of a unit gate, whose clock is not yet gated: run f09 clocked the LMS
  # table from there, and sign-off's equivalence check found its pins off their gate. A pin's
  # own divider copy takes only ungated clk_dpd nets for the same reason.
  set candidates {}
  foreach root $roots {
    set driver [[[$block findNet $root] getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$own_copy} {
        continue
      }
    } else {
      lappend candidates [[[$driver findITerm A] getNet] getName]
    }
    lappend candidates {*}[dict get $::tree_nets $root]
  }
  set candidates [lsort -unique $candidates]

  lassign [$iterm getAvgXY] found px py
  set fanin [nearby_pins $clock $px $py]
  if {[llength $fanin] == 0} {
    foreach pin [all_registers -clock_pins -clock clk_dpd] {
      set register [sta::sta_to_db_pin $pin]
      if {[is_register $register] && [domain_of [$register getName]] eq $clock} {
        lappend fanin $pin
      }
    }
  }
  set fanin_mean [dict create]
  foreach scene {slow fast} {
    dict set fanin_mean $scene [pins_mean $fanin $scene]
  }

  # the nets with a load within 30 um of the pin, or within 10 um of the nearest one, come first,
  # since a net whose loads are all far off brings the pin late over its long wire
  set reach {}
  foreach candidate $candidates {
    set loads [get_pins -of_objects [get_nets $candidate] -filter "direction == input"]
    if {[llength $loads] == 0} {
      continue
    }
    set nearest 1e9
    set tap {}
    foreach sta_pin $loads {
      lassign [[sta::sta_to_db_pin $sta_pin] getAvgXY] found lx ly
      set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set tap [list $lx $ly]
      }
    }
    lappend reach [list $candidate $loads $tap $nearest]
  }
  if {$reach eq ""} {
    utl::error FLW 974 "No tree net found for $inst_name/$pin ($source)."
  }
  set closest [tcl::mathfunc::min {*}[lmap entry $reach {lindex $entry 3}]]

  # the pin's own buffer sits at the net's load nearest to the pin: about 20 ps and 0.35 ps a um
  # of wire at SS, and 0.62 of that at FF
  set near {}
  set beyond {}
  foreach entry $reach {
    lassign $entry candidate loads tap nearest
    set own [expr {($own_copy ? 30.0 : 20.0) + 0.35 * $nearest}]
    set leads [dict create]
    foreach {scene scale} {slow 1.0 fast 0.62} {
      dict set leads $scene [expr {[dict get $fanin_mean $scene] - [pins_mean $loads $scene] - $scale * $own}]
    }
    if {$nearest > max(30.0, $closest + 10.0)} {
      lappend beyond [list [window_miss $leads] $candidate $tap $nearest]
    } else {
      lappend near [list [window_miss $leads] $candidate $tap $nearest]
    }
  }
  set index 0
  while {[$block findInst clock_macro_$index] ne "NULL" || [$block findNet clock_macro_${index}_net] ne "NULL"} {
    incr index
  }
  set output [odb::dbNet_create $block clock_macro_${index}_net]
  $output setSigType CLOCK
  if {$own_copy} {
    set original [$block findInst [expr {$source eq "clk_obs" ? "clocks/obs_gate/gate_cell" : "clocks/cfg_gate/gate_cell"}]]
    set buffer [gate_copy $original [$original getName]_macro_$index ICGx4_ASAP7_75t_L $px $py \
      [$block findNet [lindex $near 0 1]]]
    set input_pin CLK
    [$buffer findITerm GCLK] connect $output
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_macro_$index]
    set input_pin A
    [$buffer findITerm Y] connect $output
  }
  $iterm connect $output
  $buffer setPlacementStatus PLACED

  # the estimate misses by up to 30 ps, so the best six are tried in turn and measured at both
  # corners, and the first inside both windows is kept, or else the nearest to them. Where none of
  # them is inside, the best six of the nets further off are tried as well: the second LMS table at
  # the east end had only leaf nets of the engine gates near its pins, which led the registers
  # by 14 and 2 ps at SS and FF (try t01).
  set tried {}
  foreach entry [concat [lrange [lsort -real -index 0 $near] 0 5] [lrange [lsort -real -index 0 $beyond] 0 5]] {
    lassign $entry miss candidate tap
    [$buffer findITerm $input_pin] disconnect
    [$buffer findITerm $input_pin] connect [$block findNet $candidate]
    if {!$own_copy} {
      $buffer setLocation {*}$tap
    }
    estimate_parasitics -placement
    set sink [lindex [get_pins -of_objects [get_nets clock_macro_${index}_net] -filter "direction == input"] 0]
    set leads [dict create]
    foreach scene {slow fast} {
      dict set leads $scene [expr {[dict get $fanin_mean $scene] - [scene_arrival $sink $scene]}]
    }
    set miss [window_miss $leads]
    lappend tried [list $miss $candidate $tap]
    if {$miss <= 1.0} {
      break
    }
  }
  lassign [lindex [lsort -real -index 0 $tried] 0] miss candidate tap
  [$buffer findITerm $input_pin] disconnect
  [$buffer findITerm $input_pin] connect [$block findNet $candidate]
  if {!$own_copy} {
    $buffer setLocation {*}$tap
  }
  lappend placed [list $inst_name $pin $clock $fanin $fanin_mean clock_macro_${index}_net $candidate]
}

# register-file branches
# the register-file pins of a quarter leave its quarter net for a trunk buffer of their own beside
# the quarter buffer, because their wires to the north edge slowed the quarter net, and every
# clk_dpd group on it, by 6 to 16 ps at SS (try h02)
set branch_loads [dict create]
set moved [dict create]
foreach entry $placed {
  set net_name [lindex $entry 5]
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  set feed [[[$input getNet] getFirstOutput] getInst]
  if {[string match clocks/trunk_quarter_* [$feed getName]]} {
    dict lappend branch_loads [$feed getName] $input
    dict set moved $net_name [string map {trunk_quarter trunk_files} [[$input getNet] getName]]
  }
}
dict for {quarter_name inputs} $branch_loads {
  set quarter [$block findInst $quarter_name]
  set name [string map {trunk_quarter trunk_files} $quarter_name]
  set branch [odb::dbInst_create $block [$quarter getMaster] $name]
  lassign [$quarter getLocation] x y
  $branch setLocation $x [expr {$y + [um 1.08]}]
  $branch setPlacementStatus PLACED
  [$branch findITerm A] connect [[$quarter findITerm A] getNet]
  set net [odb::dbNet_create $block [string map {/ _} $name]]
  $net setSigType CLOCK
  [$branch findITerm Y] connect $net
  foreach input $inputs {
    $input disconnect
    $input connect $net
  }
  lappend macro_lines "  $name drives [llength $inputs] register-file clock pins beside $quarter_name"
}
set placed [lmap entry $placed {
  expr {[dict exists $moved [lindex $entry 5]] ? [lreplace $entry 6 6 [dict get $moved [lindex $entry 5]]] : $entry}
}]
detailed_placement
estimate_parasitics -placement

# a pin that its branch leaves outside its window tries the other branches, since the branch
# buffer drives the wires of all its pins and the pin was chosen on the quarter net: the write
# clock of the first tap's odd bank, inside its window on the second quarter net, led its
# registers by 7.6 ps at FF on that quarter's branch, and by 24.1 ps once moved to the first
# quarter's (try t03)
set branch_nets [lsort -unique [dict values $moved]]
set rechosen {}
foreach entry $placed {
  lassign $entry inst_name pin clock fanin fanin_mean net_name feed
  if {$feed in $branch_nets} {
    set sink [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] 0]
    set leads [dict create]
    foreach scene {slow fast} {
      dict set leads $scene [expr {[pins_mean $fanin $scene] - [scene_arrival $sink $scene]}]
    }
    set tried [list [list [window_miss $leads] $feed]]
    if {[window_miss $leads] > 1.0} {
      set driver [[[$block findNet $net_name] getFirstOutput] getInst]
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      foreach branch $branch_nets {
        if {$branch eq $feed} {
          continue
        }
        $input disconnect
        $input connect [$block findNet $branch]
        estimate_parasitics -placement
        foreach scene {slow fast} {
          dict set leads $scene [expr {[pins_mean $fanin $scene] - [scene_arrival $sink $scene]}]
        }
        lappend tried [list [window_miss $leads] $branch]
        if {[window_miss $leads] <= 1.0} {
          break
        }
      }
      set feed [lindex [lsort -real -index 0 $tried] 0 1]
      $input disconnect
      $input connect [$block findNet $feed]
      estimate_parasitics -placement
      lappend macro_lines "  $inst_name/$pin moved to $feed"
    }
  }
  lappend rechosen [list $inst_name $pin $clock $fanin $fanin_mean $net_name $feed]
}
set placed $rechosen

# group balance
# the latest group of each clock sets its insertion, so groups are only slowed, and never to the
# latest group's mean. A group more than 65 ps ahead of the latest group of 50 registers or more
# of its clock is brought towards 55 ps ahead, which keeps the skew under 80 ps with the spread
# inside a group and leaves the mean as early as it can be. Then the clk_dpd groups are balanced
# against the divided trees from their crossing paths (flow/clock_balance.tcl).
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

proc domain_groups {domain} {
  set means [dict create]
  set latest 0.0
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
  return [list $means $latest]
}

# a group buffer drives its root buffer alone beside it, so it can be any buffer or delay cell.
# A unit gate gets such a cell ahead of its clock pin. The sizes do not order the delays
# (BUFx6f is faster than BUFx8 here), and a swap needs new parasitics, so every cell is tried on
# all the slowed groups at once and each group keeps the one nearest its target, not above it.
set ::delay_masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L}

proc delay_cell {root} {
  set block [ord::get_db_block]
  set driver [[[$block findNet $root] getFirstOutput] getInst]
  if {[string match BUF* [[$driver getMaster] getName]] || [string match HB* [[$driver getMaster] getName]]} {
    return $driver
  }
  set clock_pin [$driver findITerm CLK]
  set feed [[$clock_pin getNet] getFirstOutput]
  if {$feed ne "NULL" && [string match clocks/delay_* [[$feed getInst] getName]]} {
    return [$feed getInst]
  }
  set index 0
  while {[$block findInst clocks/delay_$index] ne "NULL"} {
    incr index
  }
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clocks/delay_$index]
  lassign [$driver getLocation] x y
  $cell setLocation [expr {$x - [[ord::get_db_block] getDbUnitsPerMicron]}] $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block clocks_delay_$index]
  $net setSigType CLOCK
  [$cell findITerm A] connect [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $net
  [$cell findITerm Y] connect $net
  return $cell
}

proc remove_delay_cell {cell} {
  set output [[$cell findITerm Y] getNet]
  set input [[$cell findITerm A] getNet]
  set loads [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  odb::dbInst_destroy $cell
  foreach iterm $loads {
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

proc slow_groups {targets {floors {}}} {
  set sizes [dict create]
  set cells [dict create]
  set start [dict create]
  dict for {root limits} $targets {
    dict set start $root [lindex [group_mean $root] 0]
    set cell [delay_cell $root]
    dict set cells $root [list $cell [[$cell getMaster] getName]]
  }
  set results [dict create]
  foreach master $::delay_masters {
    dict for {root entry} $cells {
      [lindex $entry 0] swapMaster [[ord::get_db] findMaster $master]
    }
    estimate_parasitics -placement
    dict for {root entry} $cells {
      dict lappend results $root [list $master [lindex [group_mean $root] 0]]
    }
  }
  set choice [dict create]
  dict for {root entry} $cells {
    lassign [dict get $targets $root] target ceiling
    set best [list none [dict get $start $root]]
    foreach result [dict get $results $root] {
      lassign $result master now
      if {$now <= $ceiling && abs($now - $target) < abs([lindex $best 1] - $target)} {
        set best $result
      }
    }
    dict set choice $root $best
  }

  # where a clock's mean must reach a floor, the group whose next slower cell ends earliest takes
  # it, up to 5 ps over the ceiling, until the mean of the clock's registers reaches the floor,
  # because the cells come in steps of up to 18 ps (BUFx4 to HB1xp67 on a group buffer, try g28)
  dict for {domain floor} $floors {
    set total 0.0
    set count 0
    dict for {root root_domain} $::root_domain {
      if {$root_domain ne $domain} {
        continue
      }
      lassign [group_mean $root] group_mean registers
      if {[dict exists $choice $root]} {
        set group_mean [lindex [dict get $choice $root] 1]
      }
      set total [expr {$total + $group_mean * $registers}]
      incr count $registers
      dict set sizes $root $registers
    }
    while {$total / max(1, $count) < $floor} {
      set pick {}
      dict for {root registers} $sizes {
        if {![dict exists $choice $root] || [dict get $::root_domain $root] ne $domain} {
          continue
        }
        lassign [dict get $targets $root] target ceiling
        set now [lindex [dict get $choice $root] 1]
        foreach result [dict get $results $root] {
          if {[lindex $result 1] > $now && [lindex $result 1] <= $ceiling + 5.0 &&
              ($pick eq "" || [lindex $result 1] < [lindex $pick 2 1])} {
            set pick [list $root $registers $result]
          }
        }
      }
      if {$pick eq ""} {
        break
      }
      lassign $pick root registers next
      set total [expr {$total + ([lindex $next 1] - [lindex [dict get $choice $root] 1]) * $registers}]
      dict set choice $root $next
    }
  }

  set lines {}
  dict for {root entry} $cells {
    lassign $entry cell original
    lassign [dict get $targets $root] target ceiling
    set name [$cell getName]
    set best [dict get $choice $root]
    if {[lindex $best 0] ne "none"} {
      $cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    } elseif {[string match clocks/delay_* $name]} {
      remove_delay_cell $cell
    } else {
      $cell swapMaster [[ord::get_db] findMaster $original]
      set best [list $original [dict get $start $root]]
    }
    lappend lines [format "%s: %s %s, mean %.1f to %.1f (target %.1f, at most %.1f)" $root $name \
      [lindex $best 0] [dict get $start $root] [lindex $best 1] $target $ceiling]
  }
  estimate_parasitics -placement
  return $lines
}

set balance_lines {}
set targets [dict create]
foreach domain {clk_dpd clk_obs clk_cfg} {
  lassign [domain_groups $domain] means latest
  dict for {root group_mean} $means {
    if {$group_mean < $latest - 65.0} {
      dict set targets $root [list [expr {$latest - 55.0}] [expr {$latest - 10.0}]]
    }
  }
}
if {[dict size $targets] > 0} {
  lappend balance_lines {*}[lmap line [slow_groups $targets] {string cat "  skew " $line}]
}

# balance between the trees
# release 1.1 slowed every clk_dpd group until the means of the trees lay within 27 ps; each
# clk_dpd group is now slowed only where its crossing paths gain by it (flow/clock_balance.tcl).
# CLOCK_BALANCE=skew leaves that step out and CLOCK_BALANCE=means takes release 1.1's step
# instead, to time those candidates for the specification's table.
source $::env(FLOW_SCRIPTS)/clock_balance.tcl
set rule [expr {[info exists ::env(CLOCK_BALANCE)] ? $::env(CLOCK_BALANCE) : "crossings"}]
if {$rule eq "crossings"} {
  lappend balance_lines {*}[balance_from_crossings $placed]
} elseif {$rule eq "skew"} {
  lappend balance_lines {*}[time_candidate $placed "skew balance only"]
} elseif {$rule eq "means"} {
  set domain_means [dict create]
  foreach domain {clk_dpd clk_obs clk_cfg} {
    dict set domain_means $domain [mean [flop_arrivals $domain]]
  }
  set latest_mean [tcl::mathfunc::max {*}[dict values $domain_means]]
  set targets [dict create]
  set floors [dict create]
  foreach domain {clk_dpd clk_obs clk_cfg} {
    if {[dict get $domain_means $domain] >= $latest_mean - 27.0} {
      continue
    }
    dict set floors $domain [expr {$latest_mean - 27.0}]
    lassign [domain_groups $domain] means latest
    dict for {root group_mean} $means {
      if {$group_mean < $latest_mean - 29.0} {
        dict set targets $root [list [expr {$latest_mean - 27.0}] [expr {$latest_mean - 21.0}]]
      }
    }
  }
  if {[dict size $targets] > 0} {
    lappend balance_lines {*}[lmap line [slow_groups $targets $floors] {string cat "  means " $line}]
  }
  lappend balance_lines {*}[time_candidate $placed "means within 27 ps (release 1.1)"]
} else {
  utl::error FLW 978 "CLOCK_BALANCE is $rule, not crossings, skew or means."
}
foreach line $balance_lines {
  puts $line
}
set report [concat $report $balance_lines [report_trees "trees with the register files and the groups balanced, slow corner, ps"]]

# scan chains
# each chain is reordered within itself once the tree is built (flow/scan_reorder.tcl);
# SCAN_REORDER=0 keeps the chains as global placement stitched them, for tries
if {![info exists ::env(SCAN_REORDER)] || $::env(SCAN_REORDER) ne "0"} {
  source $::env(FLOW_SCRIPTS)/scan_reorder.tcl
  set reorder_lines [reorder_chains]
  foreach line $reorder_lines {
    puts $line
  }
  set report [concat $report $reorder_lines]
  estimate_parasitics -placement
}

# register-file leads once the groups are balanced
foreach entry $placed {
  lassign $entry inst_name pin clock fanin fanin_mean net_name feed
  set sink [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] 0]
  set figures {}
  foreach scene {slow fast} {
    set arrival [scene_arrival $sink $scene]
    set registers [pins_mean $fanin $scene]
    lappend figures [format "%s arrival %.1f, registers %.1f, lead %.1f" $scene $arrival \
      $registers [expr {$registers - $arrival}]]
  }
  lappend macro_lines [format "  %s/%s %s from %s (%d registers): %s" $inst_name $pin $clock $feed \
    [llength $fanin] [join $figures "; "]]
}
foreach line $macro_lines {
  puts $line
}

set report [concat $report $macro_lines]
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
