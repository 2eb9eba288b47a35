source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc sdc/bisha_dpd_func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $::env(REPORTS_DIR)/placed_summary.txt w]
set findings [open $::env(REPORTS_DIR)/placed_paths.txt w]

# slack per clock
# functional mode at the slow corner for setup, at both corners for hold, with ideal clocks
# a search frees the paths of the one before, so each slack is read at once
proc slack_of {clock corner side} {
  set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {$worst eq ""} {
    return [list NA 0 0]
  }
  set worst [get_property [lindex $worst 0] slack]
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_group $clock -corner $corner -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
    incr failing
  }
  return [list $worst $total $failing]
}

foreach clock {clk_dpd clk_obs clk_cfg} {
  lassign [slack_of $clock slow max] wns tns failing
  lassign [slack_of $clock slow min] hold_slow
  lassign [slack_of $clock fast min] hold_fast
  puts $summary [format "%s setup_wns_ps %s setup_tns_ps %.1f failing_endpoints %d hold_wns_slow_ps %s hold_wns_fast_ps %s" \
    $clock $wns $tns $failing $hold_slow $hold_fast]
}

# worst paths
# start, end, logic depth and the wire along the worst paths of each clock, for the RTL stage at fault
proc path_shape {path} {
  global dbu
  set depth 0
  set wire 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      set previous ""
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      incr depth
    }
    if {$previous ne "" && [$iterm isInputSignal]} {
      lassign $previous px py
      set wire [expr {$wire + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
    }
    set previous [list $x $y]
  }
  return [list [expr {$depth - 1}] $wire]
}

foreach clock {clk_dpd clk_obs clk_cfg} {
  puts $findings "$clock"
  foreach path [find_timing_paths -path_group $clock -corner slow -path_delay max \
                  -group_path_count 20 -endpoint_path_count 1] {
    lassign [path_shape $path] depth wire
    puts $findings [format "  %7.1f ps  %3d cells  %6.1f um  %s -> %s" [get_property $path slack] $depth $wire \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $findings

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/placed_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 >> $::env(REPORTS_DIR)/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/placed_timing.rpt

# cells, area and threshold flavours
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary [format "instances %d cells %d macros %d slvt_pct %.1f cell_area_um2 %.1f macro_area_um2 %.1f utilization_pct %.1f core_um %.2fx%.2f" \
  [llength [$block getInsts]] $cells $macros [expr {100.0 * $slvt / $cells}] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
close $summary

# instance outlines by unit for the layout picture
set outlines [open $::env(REPORTS_DIR)/placed_cells.txt w]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set unit [expr {[[$inst getMaster] isBlock] ? "macro" : [lindex [split [$inst getName] /] 0]}]
  puts $outlines "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $outlines
set die [$block getDieArea]
set outline [open $::env(REPORTS_DIR)/placed_die.txt w]
puts $outline "[$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $outline

# supplies reach every legal cell
foreach net {VDD VSS} {
  check_power_grid -net $net
}
