# register-file clock pins
# the tree builder gives the register files a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the tree here and cts.tcl hangs them on it again
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "Took [llength $::macro_clock_pins] register-file clock pins off the clock nets."

# divider gates
# the placer keeps each divider gate beside the divider at the clock root, while its registers
# spread over the block, so the gated tree began with a long wire (about 100 ps in the first
# tree of this run). Each divider gate moves to the middle of its clock's registers before the
# tree is built; cts.tcl then hangs its clock pin on the clk_dpd tree there.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {clock gate_name} {clk_obs clocks/obs_gate/gate_cell clk_cfg clocks/cfg_gate/gate_cell} {
  set gate [[ord::get_db_block] findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 962 "No divider gate $gate_name."
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 963 "No registers found on $clock."
  }
  lassign [$gate getLocation] old_x old_y
  $gate setLocation [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
  $gate setPlacementStatus PLACED
  utl::info FLW 964 [format "Moved %s from (%.1f, %.1f) to the middle of %d %s registers (%.1f, %.1f) um." \
    $gate_name [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] $count $clock \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

# scan port buffers
# the chains are stitched after the flow has buffered the ports, so a scan port could meet a
# flop with no buffer between (sign-off's electrical check found scan_in[3], scan_in[7] and
# scan_out[1] so in the first routed database of run f02). Each scan port that is not already
# alone on a buffer gets one beside its pin.
set block [ord::get_db_block]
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

# the moved divider gates left long wires on test_mode and the divider enables (sign-off found
# 0.417 ns of slew on the gates' SE pins in run f03, limit 0.32 ns), so the design's slew,
# capacitance and fan-out are repaired again here, ahead of the tree
estimate_parasitics -placement
repair_design
detailed_placement
