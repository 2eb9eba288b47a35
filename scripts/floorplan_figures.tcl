if {![info exists ::env(CONFIG_TAPS)] || ![string is integer -strict $::env(CONFIG_TAPS)]} {
  error "CONFIG_TAPS is not set"
}
if {![file readable $::env(FLOORPLAN_ODB)]} {
  error "$::env(FLOORPLAN_ODB) cannot be read"
}
read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc judge {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# elaborated tap count
set bank_count 0
set table_count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46  { incr bank_count }
    fakeregfile_128x64 { incr table_count }
  }
}
set taps $::env(CONFIG_TAPS)
judge [expr {$bank_count == 2 * $taps && $table_count == ($taps + 1) / 2 + 1}] \
  "$bank_count gain banks and $table_count 128x64 macros for TAPS = $taps"

# starting utilization
# cells, taps and macros of the floorplan database, with its scan flops in place
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set text [format "starting utilization %.2f%% (target 54%%): %.1f um2 cells with %d scan flops, " \
  $utilization $cell_area $scan_flops]
append text [format "%.1f um2 taps, %.1f um2 macros, core %.2f x %.2f um" $tap_area $macro_area $core_width $core_height]
judge [expr {abs($utilization - 54.0) <= 0.5 && $scan_flops > 0}] $text

# outline
set aspect [expr {$core_width / $core_height}]
judge [expr {abs($aspect - 4.0) <= 0.04}] [format "core aspect ratio %.3f : 1 (target 4 : 1)" $aspect]

# signal wire length per layer
if {![info exists ::env(ROUTED_ODB)] || $::env(ROUTED_ODB) eq ""} {
  puts "signal wire length per layer not reported before routing"
} else {
  if {![file readable $::env(ROUTED_ODB)]} {
    error "$::env(ROUTED_ODB) cannot be read"
  }
  set routed [odb::dbDatabase_create]
  odb::read_db $routed $::env(ROUTED_ODB)
  set lengths [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set segment [odb::dbWirePathShape]
  foreach net [[[$routed getChip] getBlock] getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
      continue
    }

    # the rectangle of a segment reaches half a width past each end, so the length is
    # its long side less its short one
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $segment]} {
        set shape [$segment cget -shape]
        if {![$shape isVia]} {
          set length [expr {abs([$shape getDX] - [$shape getDY])}]
          dict incr lengths [[$shape getTechLayer] getName] $length
        }
      }
    }
  }
  if {[dict size $lengths] == 0} {
    error "$::env(ROUTED_ODB) has no routed signal wire"
  }
  set total 0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    puts [format "signal wire on %s: %.0f um (%.1f%%)" $layer [expr {double($length) / $dbu}] \
      [expr {100.0 * $length / $total}]]
  }
  puts [format "signal wire in all: %.0f um" [expr {double($total) / $dbu}]]
}

if {$failures > 0} {
  exit 1
}
