source $::env(FLOW_SCRIPTS)/scan_swap.tcl

# core size
# the core is sized from the scan netlist, before any repair, at 54% utilization and 4:1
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

set utilization 0.54
set aspect 4.0
set row_height 0.270
set site_width 0.054
set margin 1.08
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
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
