set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [$core xMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "Cannot create $name ($master)."
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# clock unit
# the unit's cells are placed in a cluster beside clk_dpd and held there, so that no later repair
# pulls the root mux away from its select inverter (run f05: 100 um apart, 0.349 ns of slew)
set clock_pin [[$block findBTerm clk_dpd] getBBox]
set unit_x [expr {$core_west + [um 1.0]}]
set unit_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set unit_cells {}
foreach inst [$block getInsts] {
  if {[string match clocks/* [$inst getName]] && ![regexp {_gate/gate_cell} [$inst getName]]} {
    lappend unit_cells $inst
  }
}
set columns [expr {int(ceil(sqrt([llength $unit_cells] / 2.0)))}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $unit_cells] {
  $inst setLocation [expr {$unit_x + ($index % $columns) * [um 1.2]}] \
    [expr {$unit_y + ($index / $columns - 2) * [um 0.27]}]
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 971 "Placed [llength $unit_cells] clock unit cells beside clk_dpd."

# register-file clock pins
# the tree builder would give the register files a tree of their own, so their clock pins leave the
# clock nets here and cts.tcl hangs each on a net of its own clock's tree after the tree is built
set obs_gate [$block findInst clocks/obs_gate/gate_cell]
set cfg_gate [$block findInst clocks/cfg_gate/gate_cell]
set root_net [[$obs_gate findITerm CLK] getNet]
set obs_net [[$obs_gate findITerm GCLK] getNet]
set cfg_net [[$cfg_gate findITerm GCLK] getNet]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] ni {rclk wclk} || $net eq "NULL"} {
      continue
    }
    if {$net eq $root_net} {
      set source clk_dpd
    } elseif {$net eq $obs_net} {
      set source clk_obs
    } elseif {$net eq $cfg_net} {
      set source clk_cfg
    } else {
      set source [[[$net getFirstOutput] getInst] getName]
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $source]
    $iterm disconnect
  }
}
utl::info FLW 951 "Took [llength $::macro_clock_pins] register-file clock pins off the clock nets."

# taps
# four taps along the strip, each feeding the registers of its quarter, and every register two
# cells below its tap: a divider gate copy or a buffer, then a unit gate or a group buffer
set taps 4
set tap_width [expr {$core_width / $taps}]
proc tap_of {iterm west width taps} {
  lassign [$iterm getAvgXY] found x y
  return [expr {max(0, min($taps - 1, int(($x - $west) / $width)))}]
}

set loads [dict create]
set ::gate_nets [dict create]
foreach {domain net} [list clk_dpd $root_net clk_obs $obs_net clk_cfg $cfg_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in [list $obs_gate $cfg_gate]} {
      continue
    }
    if {![string match ICG* [[$inst getMaster] getName]]} {
      dict lappend loads $domain,[tap_of $iterm $core_west $tap_width $taps],registers $iterm
      continue
    }
    dict set ::gate_nets [$inst getName] {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict lappend loads $domain,[tap_of $load $core_west $tap_width $taps],gate,[$inst getName] $load
      }
    }
  }
}

# trunk
# a buffer beside the clock unit drives four: one at a quarter of the strip for the two west
# quarters, one at the middle for the two east quarters, and one beside each of those for the
# copies of the divider gates in its half. The first two drive a buffer at the middle of each
# quarter, which drives that quarter's groups and unit gates. So a clk_dpd register is three
# buffers from the root and a divided register two buffers and its divider copy, and no clock
# runs to the middle and back (the earlier H put four buffers and 244 um of wire between the
# root and a quarter-one group, run f07). The trunk nets run at the default width: double width
# and spacing left Rect Only faults at the M4 and M5 vias (try t4).
set trunk_master BUFx16f_ASAP7_75t_L

# trunk layers
# the router and the wire estimate treat as clock nets those that drive no flop: the trunk, the
# divider copies, the group nets and the upper levels of each tree; to both, a leaf net is a signal
# net. Over the longer strip those clock nets run on CLOCK_TRUNK_LAYERS, whose resistance per
# micron is over a third below M5's. The router's range is kept in the database for global route,
# and every session estimates them there (parasitics.tcl). No trunk wire takes a repeater: the
# longest, 130 um from the root to the middle, is shorter than a BUFx16f's delay-optimal wire on
# those layers (about 175 um), and a repeater on it made the east half 12 ps later (try t01).
if {![info exists ::env(CLOCK_TRUNK_LAYERS)] || [llength $::env(CLOCK_TRUNK_LAYERS)] != 2} {
  utl::error FLW 979 "CLOCK_TRUNK_LAYERS is not a pair of routing layers."
}
set_routing_layers -clock [join $::env(CLOCK_TRUNK_LAYERS) -]
set tap_x {}
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend tap_x [expr {int($core_west + ($tap + 0.5) * $tap_width)}]
}
set west_x [expr {$core_west + $core_width / 4}]
set middle_x [expr {$core_west + $core_width / 2}]
set root [add_cell $trunk_master clocks/trunk_root [expr {$unit_x + [um 10]}] $unit_y]
set middle_west [add_cell $trunk_master clocks/trunk_middle_west $west_x $core_middle]
set middle_east [add_cell $trunk_master clocks/trunk_middle_east $middle_x $core_middle]
set divided_west [add_cell $trunk_master clocks/trunk_divided_west [expr {$west_x - [um 3]}] $core_middle]
set divided_east [add_cell $trunk_master clocks/trunk_divided_east [expr {$middle_x - [um 3]}] $core_middle]
set quarters {}
for {set tap 0} {$tap < $taps} {incr tap} {
  lappend quarters [add_cell $trunk_master clocks/trunk_quarter_$tap [lindex $tap_x $tap] $core_middle]
}

foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
[$root findITerm A] connect $root_net
set trunk_nets [list $root_net]
set drives [list $root [list $middle_west $middle_east $divided_west $divided_east] \
  $middle_west [lrange $quarters 0 [expr {$taps / 2 - 1}]] $middle_east [lrange $quarters [expr {$taps / 2}] end] \
  $divided_west {} $divided_east {}]
foreach quarter $quarters {
  lappend drives $quarter {}
}
set branches {}
set divided_branches {}
foreach {driver loads_of} $drives {
  set net [add_net [string map {/ _} [$driver getName]]]
  [$driver findITerm Y] connect $net
  foreach load $loads_of {
    [$load findITerm A] connect $net
  }
  lappend trunk_nets $net
  if {[string match *trunk_quarter* [$driver getName]]} {
    lappend branches $net
  } elseif {[string match *trunk_divided* [$driver getName]]} {
    lappend divided_branches $net
  }
}

# tap cells
# each group of registers gets a buffer, and each unit's own gate a copy in every quarter that
# holds its registers, so the tree builder works on one quarter at a time. A divided group or
# unit gate also gets a copy of its divider gate, all copies under the one generated clock of each.
set group_master BUFx12f_ASAP7_75t_L
set unit_gate_master ICGx2_ASAP7_75t_L

proc middle_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc gate_copy {original name master x y clock_net} {
  set block [ord::get_db_block]
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    set cell [add_cell $master $name $x $y]
  } else {
    $cell swapMaster [[ord::get_db] findMaster $master]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  foreach pin {ENA SE} {
    [$cell findITerm $pin] connect [[$original findITerm $pin] getNet]
  }
  [$cell findITerm CLK] disconnect
  [$cell findITerm CLK] connect $clock_net
  return $cell
}

# groups of more than 400 registers are cut into rows of equal size, so that no tree below a
# group cell grows a level deeper than the rest
proc split_rows {iterms limit} {
  set count [llength $iterms]
  set pieces [expr {($count + $limit - 1) / $limit}]
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getAvgXY] 2] - [lindex [$b getAvgXY] 2]}
  }}} $iterms]
  set parts {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    lappend parts [lrange $sorted [expr {$piece * $count / $pieces}] [expr {($piece + 1) * $count / $pieces - 1}]]
  }
  return $parts
}

# every group and unit gate of a divided clock gets a copy of its divider gate, fed from the
# divided branch of its half. The copies of a half stand together beside the branch buffer, so
# that the branch net stays short (spread beside their groups, the far copy of the east half was
# 94 ps down the branch at SS in try g15, and 50 ps with the copies at the middle of each
# quarter in try g16), and each copy, an ICGx4, drives one wire to its group.
proc divider_copy {domain x y branch master} {
  set block [ord::get_db_block]
  set original [$block findInst [expr {$domain eq "clk_obs" ? "clocks/obs_gate/gate_cell" : "clocks/cfg_gate/gate_cell"}]]
  set name [$original getName]
  set copies [dict size [dict filter $::tap_nets key $domain,*]]
  if {$copies > 0} {
    set name ${name}_$copies
  }
  set cell [gate_copy $original $name $master [expr {$x - [um 1.5]}] $y $branch]
  set net [[$cell findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    set net [add_net clocks_[string range $domain 4 end]_copy_$copies]
    [$cell findITerm GCLK] connect $net
  }
  dict set ::tap_nets $domain,$copies [$net getName]
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

set ::tree_roots {}
set ::tap_nets [dict create]
set ::root_domain [dict create]
set ::group_roots [dict create]
for {set tap 0} {$tap < $taps} {incr tap} {
  set x [lindex $tap_x $tap]
  set branch [lindex $branches $tap]
  set divided_branch [lindex $divided_branches [expr {$tap < $taps / 2 ? 0 : 1}]]
  foreach domain {clk_dpd clk_obs clk_cfg} {
    set keys [dict keys $loads $domain,$tap,*]
    if {[llength $keys] == 0} {
      continue
    }
    set short [string range $domain 4 end]

    set registers 0
    foreach key $keys {
      set all [dict get $loads $key]
      incr registers [llength $all]
      set parts [split_rows $all 400]
      for {set part 0} {$part < [llength $parts]} {incr part} {
        set iterms [lindex $parts $part]
        set suffix [expr {[llength $parts] > 1 ? "_$part" : ""}]
        lassign [middle_of $iterms] gx gy
        set tap_net $branch
        if {$domain ne "clk_dpd"} {
          # a copy that feeds a unit gate drives one clock pin beside it, so the smaller gate serves
          lassign [[[$divided_branch getFirstOutput] getInst] getLocation] copy_x copy_y
          set tap_net [divider_copy $domain $copy_x $copy_y $divided_branch ICGx4_ASAP7_75t_L]
        }
        if {[string match *,registers $key]} {
          set group [add_cell $group_master clocks/group_${tap}_$short$suffix $gx $gy]
          set group_net [add_net clocks_group_${tap}_$short$suffix]
          [$group findITerm A] connect $tap_net
          [$group findITerm Y] connect $group_net
          dict lappend ::group_roots $domain [$group_net getName]
        } else {
          set gate_name [lindex [split $key ,] 3]
          set original [$block findInst $gate_name]
          set name $gate_name
          if {[llength [dict get $::gate_nets $gate_name]] > 0} {
            set name ${gate_name}_$tap$suffix
          }
          set gate [gate_copy $original $name $unit_gate_master $gx $gy $tap_net]
          set group_net [[$gate findITerm GCLK] getNet]
          if {$group_net eq "NULL"} {
            set group_net [add_net [string map {/ _} $name]]
            [$gate findITerm GCLK] connect $group_net
          }
          dict lappend ::gate_nets $gate_name [$group_net getName]
        }
        move_loads $iterms $group_net
        lappend ::tree_roots [$group_net getName]
        dict set ::root_domain [$group_net getName] $domain
      }
    }
    utl::info FLW 972 [format "Tap %d %s at %.1f um: %d registers in %d groups." $tap $domain \
      [expr {double($x) / $dbu}] $registers [llength $keys]]
  }
}


# the tree builder works below the group buffers and unit gates only, so the trunk and taps stay
# as planned
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $::tree_roots]]
utl::info FLW 973 "Tree roots: [llength $::tree_roots] nets."

source $::env(FLOW_SCRIPTS)/test_distribution.tcl

# scan port buffers
# the chains are stitched after the flow has buffered the ports, so a scan port could meet a
# flop with no buffer between (sign-off's electrical check found scan_in[3], scan_in[7] and
# scan_out[1] so in the first routed database of run f02). Each scan port that is not already
# alone on a buffer gets one beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} {
    continue
  }
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^BUF} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  set buffer_name port_buffer_$port_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $buffer_name]
  set inner [odb::dbNet_create $block ${buffer_name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
global_connect
utl::info FLW 965 "Added $port_buffers scan port buffers."
detailed_placement

# the trunk, divider gate copies and group buffers are held where they were put, and the enables
# and test_mode that now reach the copies along the strip are buffered ahead of the tree
foreach inst [$block getInsts] {
  if {[regexp {^clocks/(trunk_|group_|obs_gate/|cfg_gate/)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
