# outline and zone widths of a configuration from its synthesized netlist, by the fixed rule of the
# specification (Floorplan): a 4:1 core at 54% starting utilization on the scan netlist, each DFFHQN
# counted as its SDFH twin, rows of 0.270 um and sites of 0.054 um
foreach name {SYNTH_ODB CONFIG_TAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SYNTH_ODB)
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]

# zones by unit
# the clock zone keeps the width that its west pins and root cluster need, and the others share
# the rest of the core in proportion to their area
proc zone_of {name} {
  switch -glob -- $name {
    clocks/*   { return clock }
    dpd_path/* { return actuator }
    packets/*  { return packet }
    default    { return capture_lms }
  }
}
set zones {clock actuator capture_lms packet}
foreach zone $zones {
  dict set zone_area $zone 0.0
}
set cell_area 0.0
set macro_area 0.0
set flops 0
set banks 0
set tables 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]L?)$} [$master getName] -> size flavor]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch [$master getName] {
      fakeregfile_32x46  { incr banks }
      fakeregfile_128x64 { incr tables }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  set zone [zone_of [$inst getName]]
  dict set zone_area $zone [expr {[dict get $zone_area $zone] + $area}]
}

# elaborated tap count
set taps [expr {$banks / 2}]
if {$banks != 2 * $taps || $tables != ($taps + 1) / 2 + 1 || $taps != $::env(CONFIG_TAPS)} {
  error "the netlist has $banks banks and $tables 128x64 macros, not TAPS = $::env(CONFIG_TAPS)"
}

# outline
set core_area [expr {($cell_area + $macro_area) / 0.54}]
set rows [expr {int(round(sqrt($core_area / 4.0) / 0.270))}]
set height [expr {$rows * 0.270}]
set sites [expr {int(floor($core_area / $height / 0.054))}]
set width [expr {$sites * 0.054}]
puts [format "TAPS %d: %d cells (%d flops counted as SDFH), %d macros" $taps \
  [expr {[llength [$block getInsts]] - $banks - $tables}] $flops [expr {$banks + $tables}]]
puts [format "cells %.1f um2, macros %.1f um2, total %.1f um2, core at 54%% %.1f um2" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] $core_area]
puts [format "core %d sites x %d rows = %.3f x %.3f um (%.3f : 1, %.2f%%)" $sites $rows $width $height \
  [expr {$width / $height}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "die %.3f x %.3f um = %.1f um2" [expr {$width + 2.16}] [expr {$height + 2.16}] \
  [expr {($width + 2.16) * ($height + 2.16)}]]

# zone widths
set clock_width 12.2
set shared 0.0
foreach zone [lrange $zones 1 end] {
  set shared [expr {$shared + [dict get $zone_area $zone]}]
}
set edge $clock_width
set edges {}
puts [format "zone %-12s %8.1f um2 %6.1f um" clock [dict get $zone_area clock] $clock_width]
foreach zone [lrange $zones 1 end] {
  lappend edges [format %.4f [expr {$edge / $width}]]
  set zone_width [expr {($width - $clock_width) * [dict get $zone_area $zone] / $shared}]
  puts [format "zone %-12s %8.1f um2 %6.1f um" $zone [dict get $zone_area $zone] $zone_width]
  set edge [expr {$edge + $zone_width}]
}
puts "west edges (actuator, capture and LMS, packet) as fractions of the core width: $edges"
