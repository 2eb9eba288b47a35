# test signal trees
# a tree is followed from the port through buffers only. Inverters, held cells and buffers that
# drive a port or a held net end the walk and stay as loads, so every sink keeps its polarity
# and its function.
proc test_tree {port} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port] getNet]
  set start $port_net
  set port_loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend port_loads [$iterm getInst]
    }
  }
  if {[llength $port_loads] == 1 && [regexp {^BUF} [[[lindex $port_loads 0] getMaster] getName]]} {
    set start [[[lindex $port_loads 0] findITerm Y] getNet]
  }
  set buffers {}
  set loads {}
  set pending [list $start]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      set output_net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && $output_net ne "NULL"
          && ![$output_net isDoNotTouch] && [llength [$output_net getBTerms]] == 0} {
        lappend buffers $inst
        lappend pending $output_net
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $start $buffers $loads]
}

proc test_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "Cannot create $name ($master)."
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# fan-out
# a quarter's loads are cut in two along the longer side until at most 24 remain, and each part
# gets a buffer at its middle, then the buffers likewise. With the repair alone, 80 scan-enable
# pins hung on one net, whose routed M2 and M3 wires brought them to 368 ps at FF (run f08).
proc split_loads {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_loads [lrange $sorted $half end] $limit]]
}

proc fanout_tree {net iterms name} {
  if {[llength $iterms] <= 24} {
    foreach iterm $iterms {
      $iterm connect $net
    }
    return
  }
  set inputs {}
  set index 0
  foreach part [split_loads $iterms 24] {
    set sum_x 0
    set sum_y 0
    foreach iterm $part {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set part_net [test_buffer BUFx6f_ASAP7_75t_L ${name}_$index [expr {$sum_x / [llength $part]}] \
      [expr {$sum_y / [llength $part]}] $net]
    foreach iterm $part {
      $iterm connect $part_net
    }
    set buffer [[$part_net getFirstOutput] getInst]
    [$buffer findITerm A] disconnect
    lappend inputs [$buffer findITerm A]
    incr index
  }
  fanout_tree $net $inputs ${name}_up
}

# quarters
# every quarter holding loads gets two buffers side by side at the middle of its loads, one that
# drives the loads and one that carries the signal on to the next quarter. The port keeps its own
# buffer, which sign-off wants between a port and the logic, and the chain starts below it.
proc distribute_test_signal {port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set quarter_west [$core xMin]
  set quarter_width [expr {([$core xMax] - [$core xMin]) / 4}]
  set feed_offset [expr {int(1.5 * [$block getDbUnitsPerMicron])}]
  lassign [test_tree $port] feed buffers loads

  set quarters [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    dict lappend quarters [expr {max(0, min(3, int(($x - $quarter_west) / $quarter_width)))}] $iterm
  }

  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set counts {}
  set last [lindex [lsort -integer [dict keys $quarters]] end]
  for {set quarter 0} {$quarter <= $last} {incr quarter} {
    set iterms [expr {[dict exists $quarters $quarter] ? [dict get $quarters $quarter] : {}}]
    lappend counts [llength $iterms]
    if {[llength $iterms] == 0} {
      set x [expr {int($quarter_west + ($quarter + 0.5) * $quarter_width)}]
      set y [expr {([$core yMin] + [$core yMax]) / 2}]
    } else {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr sum_x $load_x
        incr sum_y $load_y
      }
      set x [expr {$sum_x / [llength $iterms]}]
      set y [expr {$sum_y / [llength $iterms]}]
      set quarter_net [test_buffer BUFx12f_ASAP7_75t_L ${port}_quarter_$quarter $x $y $feed]
      fanout_tree $quarter_net $iterms ${port}_quarter_${quarter}
    }
    if {$quarter < $last} {
      set feed [test_buffer BUFx6f_ASAP7_75t_L ${port}_feed_$quarter [expr {$x - $feed_offset}] $y $feed]
    }
  }
  utl::info FLW 953 "$port: [llength $loads] loads in quarters [join $counts {, }] from west, [llength $buffers] buffers removed."
}

distribute_test_signal scan_en
distribute_test_signal test_mode
global_connect
