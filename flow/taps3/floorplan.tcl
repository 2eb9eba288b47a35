source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# core size
# the outline is given by the configuration in sites (0.054 um) and rows (0.270 um), from the fixed
# rule of the specification (Floorplan: a 4:1 core at 54% starting utilization on the scan netlist
# after the flop swap), and each run's starting utilization is reported against it
foreach name {CORE_SITES CORE_ROWS} {
  if {![info exists ::env($name)] || ![string is integer -strict $::env($name)]} {
    utl::error FLW 904 "$name is not set to a whole number."
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set margin 1.08
set core_width [expr {$::env(CORE_SITES) * 0.054}]
set core_height [expr {$::env(CORE_ROWS) * 0.270}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 903 [format "Scan netlist: %.1f um2 of cells, %.1f um2 of macros, core %.3f x %.3f um, %.2f%% utilization." \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# the floorplan's own setup repair has no wires to go by and spends SLVT before placement, so a
# margin holds it off and repair runs on the placed design instead
set ::env(SETUP_SLACK_MARGIN) -10000
