set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# gate clones
# the tree builder clones a gate that drives both gates and registers, but the divided clocks are
# defined on the first gate's output only, so the clone's loads go back to it, and the delay
# buffers left without a load go too
set clones 0
set left {}
foreach inst [$block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]
      || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    utl::error FLW 957 "No gate $original_name for the clone [$inst getName]."
  }
  set clone_net [[$inst findITerm GCLK] getNet]
  set original_net [[$original findITerm GCLK] getNet]
  foreach iterm [$clone_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $original_net
    }
  }
  lappend left [[$inst findITerm CLK] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $clone_net
  incr clones
}
set removed 0
foreach net $left {
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
utl::info FLW 958 "Merged $clones gate clones, removed $removed buffers left without a load."

# delay chains
# the tree builder balances the gates against the registers with chains of delay buffers, up
# to several hundred ps ahead of the divider gates, so the chains come out and the branches are
# balanced below
set bypassed 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr bypassed
}

# divider gate outputs
# each divider gate is left with two subtrees, one for the gates below it and one for its
# registers, which an ICGx1 drives slowly, so a buffer beside the gate drives both
proc insert_driver {loads master name {place ""}} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set index 0
  while {[$block findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$index]
  set output [odb::dbNet_create $block ${name}_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  if {$place eq ""} {
    set place [lindex $loads 0]
  }
  lassign [$place getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set gate_buffers 0
foreach clock {clk_obs clk_cfg} {
  set output [sta::sta_to_db_pin [get_property [get_clocks $clock] sources]]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 1} {
    insert_driver $loads BUFx12f_ASAP7_75t_L clocks/${clock}_drive $output
    incr gate_buffers
  }
}
utl::info FLW 959 "Bypassed $bypassed delay buffers, added $gate_buffers buffers at the divider gates."

# clock arrivals
# a flop behind a divider gate carries clk_dpd and its divided clock, whose latest arrivals at
# the pin gave figures of several ns, so the trees are measured on clk_dpd alone with the divided
# clocks taken out, and each flop keeps the domain that the constraints give it
set ::domain_of [dict create]
foreach clock {clk_obs clk_cfg} {
  foreach pin [all_registers -clock_pins -clock $clock] {
    dict set ::domain_of [[sta::sta_to_db_pin $pin] getName] $clock
  }
}
delete_generated_clock [get_clocks {clk_obs clk_cfg}]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# the tree's pins by their database names, found from the registers upwards, since the
# names that the tree builder gives hold escaped dividers that no pattern matches
proc map_clock_pins {} {
  set ::clock_pins [dict create]
  set pending [all_registers -clock_pins -clock clk_dpd]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pin [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach other [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $other]
      if {$iterm eq "NULL"} {
        continue
      }
      dict set ::clock_pins [$iterm getName] $other
      if {[get_property $other direction] ne "output"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set input_name A
      } elseif {[regexp {^ICG} $master]} {
        set input_name CLK
      } else {
        continue
      }
      set input [sta::sta_to_db_pin [lindex [get_pins -of_objects [get_cells -of_objects $other]] 0]]
      foreach candidate [get_pins -of_objects [get_cells -of_objects $other]] {
        if {[[sta::sta_to_db_pin $candidate] getMTerm] ne "NULL"
            && [[[sta::sta_to_db_pin $candidate] getMTerm] getName] eq $input_name} {
          dict set ::clock_pins [[sta::sta_to_db_pin $candidate] getName] $candidate
          lappend pending $candidate
        }
      }
    }
  }
}

proc arrival_of {pin_name} {
  if {![dict exists $::clock_pins $pin_name]} {
    map_clock_pins
  }
  return [get_property [dict get $::clock_pins $pin_name] arrival_max_rise]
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
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [domain_of [$iterm getName]] eq $clock} {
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
  foreach line $lines {
    puts $line
  }
  return $lines
}

# branch balance
# the cascaded gates put 30 to 40 ps each ahead of their registers, so every group of registers
# below one gate of a divided clock gets delay buffers at the heads of its subtrees, in two
# passes, towards the mean of the latest group of the same clock as built, and never past it.
# clk_dpd is never delayed: in run f01 balancing it towards the divided clocks raised its
# insertion from 348 to 608 ps and its skew from 39 to 104 ps.
proc group_of {iterm} {
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc has_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return 1
    }
    if {[regexp {^BUF} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [has_gate $output]} {
        return 1
      }
    }
  }
  return 0
}

proc heads_of {net} {
  set heads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend heads $iterm
    } elseif {[regexp {^BUF} $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      } elseif {[has_gate $output]} {
        set heads [concat $heads [heads_of $output]]
      } else {
        lappend heads $iterm
      }
    }
  }
  return $heads
}

proc group_arrivals {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins -clock clk_dpd] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set group [group_of $iterm]
      dict lappend groups $group [get_property $pin arrival_max_rise]
      dict set ::group_domain $group [domain_of [$iterm getName]]
    }
  }
  return $groups
}
set ::group_domain [dict create]

set report [report_trees "trees as built, slow corner, ps"]

proc tree_nets {net_name} {
  set nets [list $net_name]
  set pending [list $net_name]
  while {[llength $pending] > 0} {
    set net [[ord::get_db_block] findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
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

proc top_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc net_arrival {net x y} {
  set arrivals {}
  set nearest 1e12
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![dict exists $::clock_pins [$load getName]]} {
      continue
    }
    lassign [$load getAvgXY] found lx ly
    set nearest [expr {min($nearest, abs($lx - $x) + abs($ly - $y))}]
    lappend arrivals [get_property [dict get $::clock_pins [$load getName]] arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    return {}
  }
  return [list [mean $arrivals] [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# clock gates below the divider gates
# the tree builder clocks every gate as late as a register of the tree above it, so each
# level of gating adds a gate and a subtree: in the first try of this run the registers below
# the LMS engine's gate arrived up to 296 ps after the other clk_obs registers. Each gate whose
# registers arrive later than those hanging straight on its clock's own tree moves its clock
# pin up the tree above it, to the net within 60 um whose loads arrive closest to that much
# earlier. Parents go first, in two passes.
proc gate_depth {inst} {
  set depth 0
  set net [top_net [[$inst findITerm CLK] getNet]]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      return $depth
    }
    incr depth
    set net [top_net [[[$driver getInst] findITerm CLK] getNet]]
  }
}

set divider_gates {clocks/obs_gate/gate_cell clocks/cfg_gate/gate_cell}
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^ICG} [[$inst getMaster] getName]] && [$inst getName] ni $divider_gates} {
    lappend gates [list [gate_depth $inst] [$inst getName]]
  }
}
set gates [lsort -integer -index 0 $gates]
set moved_gates 0
foreach pass {1 2} {
  map_clock_pins
  set groups [group_arrivals]
  # the registers straight on each clock's own tree
  set direct [dict create]
  dict for {group arrivals} $groups {
    set driver [[$block findNet $group] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set name [[$driver getInst] getName]
    if {$name in $divider_gates || ![regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
      dict set direct [dict get $::group_domain $group] [mean $arrivals]
    }
  }
  foreach entry $gates {
    set inst [$block findInst [lindex $entry 1]]
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL" || ![dict exists $groups [$output getName]]} {
      continue
    }
    set clock [dict get $::group_domain [$output getName]]
    if {![dict exists $direct $clock]} {
      continue
    }
    set shift [expr {[mean [dict get $groups [$output getName]]] - [dict get $direct $clock]}]
    if {$shift < 15.0} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set now [arrival_of [$clock_pin getName]]
    set wanted [expr {$now - $shift}]
    lassign [$clock_pin getAvgXY] found gx gy
    set best {}
    foreach candidate [tree_nets [[top_net [$clock_pin getNet]] getName]] {
      set measured [net_arrival [$block findNet $candidate] $gx $gy]
      if {$measured eq "" || [lindex $measured 1] > 60.0} {
        continue
      }
      set distance [expr {abs([lindex $measured 0] - $wanted)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $candidate [lindex $measured 0]]
      }
    }
    if {$best ne "" && [lindex $best 1] ne [[$clock_pin getNet] getName]} {
      $clock_pin disconnect
      $clock_pin connect [$block findNet [lindex $best 1]]
      incr moved_gates
      lappend report [format "  pass %d: gate %s (%s) late by %.1f, clock pin from %.1f to %s (loads at %.1f)" \
        $pass [$inst getName] $clock $shift $now [lindex $best 1] [lindex $best 2]]
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 961 "Moved $moved_gates gate clock pins up their trees."
map_clock_pins
set report [concat $report [report_trees "trees with the gates moved up, slow corner, ps"]]
set groups [group_arrivals]
set means [dict create]
dict for {group arrivals} $groups {
  dict set means $group [mean $arrivals]
}
set targets [dict create]
dict for {group value} $means {
  set clock [dict get $::group_domain $group]
  if {![dict exists $targets $clock] || [dict get $targets $clock] < $value} {
    dict set targets $clock $value
  }
}
set delay_cells 0
foreach pass {20.0 17.0} {
  set inserted 0
  dict for {group value} $means {
    set clock [dict get $::group_domain $group]
    if {$clock eq "clk_dpd"} {
      continue
    }
    set target [dict get $targets $clock]
    set count [expr {int(floor(($target - $value) / $pass))}]
    if {$target - $value <= 10.0 || $count < 1} {
      continue
    }
    foreach head [heads_of [$block findNet $group]] {
      for {set i 0} {$i < $count} {incr i} {
        insert_driver [list $head] BUFx4_ASAP7_75t_L clock_delay
        incr delay_cells
      }
      incr inserted
    }
  }
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
  set groups [group_arrivals]
  set means [dict create]
  dict for {group arrivals} $groups {
    dict set means $group [mean $arrivals]
  }
}
foreach group [lsort [dict keys $means]] {
  lappend report [format "  group %s mean %.1f registers %d" $group [dict get $means $group] \
    [llength [dict get $groups $group]]]
}
utl::info FLW 953 "Inserted $delay_cells delay buffers at the heads of the subtrees."

# register-file clock pins
# each pin gets a buffer of its own, fed from the net of its own tree that is expected to bring
# the pin closest to 30 ps ahead of the registers of its clock within 30 um of the pin

proc nearby_arrivals {clock x y} {
  set radius [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock clk_dpd] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] || [domain_of [$iterm getName]] ne $clock} {
      continue
    }
    lassign [$iterm getAvgXY] found fx fy
    if {abs($fx - $x) + abs($fy - $y) < $radius} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# divider gates
# each divided tree starts at its gate, which the tree builder clocks as late as a register, so
# the divided registers arrive a gate and a subtree after clk_dpd's (about 150 ps in run f01).
# Each divider gate's clock pin moves up the clk_dpd tree, to the net within 60 um whose loads
# arrive closest to that much earlier, so the divided means come near clk_dpd's.


map_clock_pins
set dpd_mean [mean [flop_arrivals clk_dpd]]
set gate_lines {}
foreach {clock gate_name} {clk_obs clocks/obs_gate/gate_cell clk_cfg clocks/cfg_gate/gate_cell} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 960 "No divider gate $gate_name."
  }
  set clock_pin [$gate findITerm CLK]
  set shift [expr {[mean [flop_arrivals $clock]] - $dpd_mean}]
  set now [arrival_of [$clock_pin getName]]
  set wanted [expr {$now - $shift}]
  lassign [$clock_pin getAvgXY] found gx gy
  set best {}
  foreach candidate [tree_nets [[top_net [$clock_pin getNet]] getName]] {
    # not the nets ahead of the tree builder's first buffer: a gate there adds a long wire to
    # the root and delays all of clk_dpd (by 58 ps in the second try of this run)
    set driver [[$block findNet $candidate] getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set measured [net_arrival [$block findNet $candidate] $gx $gy]
    if {$measured eq "" || [lindex $measured 1] > 60.0} {
      continue
    }
    set distance [expr {abs([lindex $measured 0] - $wanted)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $candidate [lindex $measured 0]]
    }
  }
  if {$best ne "" && [lindex $best 1] ne [[$clock_pin getNet] getName]} {
    $clock_pin disconnect
    $clock_pin connect [$block findNet [lindex $best 1]]
  }
  lappend gate_lines [format "  %s gate %s: clock pin at %.1f, wanted %.1f (divided mean %.1f over clk_dpd's), moved to %s (loads at %s)" \
    $clock $gate_name $now $wanted $shift [expr {$best eq "" ? "none" : [lindex $best 1]}] \
    [expr {$best eq "" ? "-" : [format %.1f [lindex $best 2]]}]]
}
estimate_parasitics -placement
map_clock_pins
foreach line $gate_lines {
  puts $line
}
set report [concat $report $gate_lines [report_trees "trees with the divider gates moved, slow corner, ps"]]

map_clock_pins
set macro_lines {}
set placed {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set clock ""
  foreach tree_net [tree_nets $net_name] {
    foreach load [[$block findNet $tree_net] getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] && [$load getMTerm] ne "NULL"
          && [[$load getMTerm] getName] eq "CLK"} {
        set clock [domain_of [$load getName]]
        break
      }
    }
    if {$clock ne ""} {
      break
    }
  }
  if {$clock eq ""} {
    utl::error FLW 955 "No register found below $net_name for $inst_name/$pin."
  }
  lassign [$iterm getAvgXY] found px py
  set fanin [nearby_arrivals $clock $px $py]
  if {[llength $fanin] == 0} {
    set fanin [flop_arrivals $clock]
  }
  # 30 ps ahead of the registers
  set target [expr {[mean $fanin] - 30.0}]

  set candidates {}
  foreach candidate [tree_nets $net_name] {
    if {[string match clock_delay_* $candidate]} {
      continue
    }
    set arrivals {}
    set nearest 1e9
    set tap {}
    foreach load [[$block findNet $candidate] getITerms] {
      if {![$load isInputSignal] || ![dict exists $::clock_pins [$load getName]]} {
        continue
      }
      lassign [$load getAvgXY] found lx ly
      set distance [expr {(abs($lx - $px) + abs($ly - $py)) / double($dbu)}]
      if {$distance < $nearest} {
        set nearest $distance
        set tap [list $lx $ly]
      }
      lappend arrivals [get_property [dict get $::clock_pins [$load getName]] arrival_max_rise]
    }
    if {[llength $arrivals] > 0} {
      # the pin's own buffer sits at the net's load nearest to the pin and drives the wire
      # from there: about 20 ps, and about 0.35 ps a um of wire at the slow corner
      set predicted [expr {[mean $arrivals] + 20.0 + 0.35 * $nearest}]
      lappend candidates [list [expr {abs($predicted - $target)}] $candidate $tap $predicted]
    }
  }
  # In the earlier tries of this run the buffer stood beside the pin, fed over a long wire from
  # the net, and the clk_obs pins of the bank macros came out up to 140 ps late, which cost
  # about 600 more hold buffers than run f02's first tree; a buffer beside the pin fed from a
  # nearby net slowed that net's own registers instead.
  set best [lindex [lsort -real -index 0 $candidates] 0]
  set index 0
  while {[$block findInst clock_macro_$index] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_macro_$index]
  set output [odb::dbNet_create $block clock_macro_${index}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet [lindex $best 1]]
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  lassign [lindex $best 2] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  lappend placed [list $inst_name $pin $clock $fanin clock_macro_${index}_net]
}
estimate_parasitics -placement
map_clock_pins
foreach entry $placed {
  lassign $entry inst_name pin clock fanin net_name
  set arrival NA
  foreach sta_pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $sta_pin direction] eq "input"} {
      set arrival [format %.1f [get_property $sta_pin arrival_max_rise]]
    }
  }
  set feed [[[[$block findInst [string map {_net ""} $net_name]] findITerm A] getNet] getName]
  lappend macro_lines [format "  %s/%s %s by %s from %s: arrival %s, registers %.1f (%d)" $inst_name $pin \
    $clock [string map {_net ""} $net_name] $feed $arrival [mean $fanin] [llength $fanin]]
}
foreach line $macro_lines {
  puts $line
}

# long leaf wires
# moving gates and pins leaves some tree nets with loads far apart: in run f04 one level-3 net
# of clk_obs reached registers 144 um from its buffer, whose clock pins saw 196 ps of slew at TT
# (sign-off's limit is 60 ps). Wires over 100 um get buffers; shorter limits slowed every tree
# when tried on f02's tree.
repair_clock_nets -max_wire_length 100
estimate_parasitics -placement
map_clock_pins

set report [concat $report $macro_lines [report_trees "trees balanced, slow corner, ps"]]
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
# at the fast corner too, and hold repair went after 2,594 endpoints that one corner at a time
# would not show, so hold is repaired at the fast corner alone in flow/hold.tcl
# 20 ps of margin: routing took 10 to 30 ps from the placed slack in runs f02 and f03
set ::env(SETUP_SLACK_MARGIN) 20
repair_timing_helper -setup
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_worst_slack -max -digits 1
report_tns -digits 1
