source $::env(FLOW_SCRIPTS)/zones.tcl

# clock zone
# the placer pulls the root mux, the divider gates and the reset synchronizers towards their fanout
# they go back beside the clock pins so that the three trees start at one point, and detailed
# placement legalizes them
set divider_gate [[sta::sta_to_db_pin [get_property [get_clocks clk_obs] sources]] getInst]
set unit [lindex [split [$divider_gate getName] /] 0]
set members {}
foreach inst [$block getInsts] {
  if {[string match $unit/* [$inst getName]]} {
    lappend members $inst
  }
}
if {[llength $members] == 0} {
  utl::error FLW 934 "No instance of the clock and reset unit found."
}
set columns [expr {max(1, int(($actuator_west - $core_west - 2.0) / 1.5))}]
set middle [expr {($core_south + $core_north) / 2}]
set index 0
foreach inst $members {
  set x [expr {$core_west + 1.0 + ($index % $columns) * 1.5}]
  set y [expr {$middle + (($index / $columns) - [llength $members] / (2 * $columns)) * 0.54}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  incr index
}
utl::info FLW 936 "Moved [llength $members] clock and reset cells into the clock zone."

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# supplies of the buffers that placement added
global_connect
