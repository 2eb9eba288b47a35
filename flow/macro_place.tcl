source $::env(FLOW_SCRIPTS)/zones.tcl

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# macros sit flush with the north edge, with the pins on the west edge in R0 and on the east edge in MY
# place_macro lifts the pins onto the next M4 track, up to 0.048 um higher, so the macro is asked
# for one track low to keep it inside the core
proc place_north {inst x orientation} {
  upvar core_north core_north dbu dbu
  set y [expr {$core_north - double([[$inst getMaster] getHeight]) / $dbu - 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  upvar dbu dbu
  return [expr {double([[$inst getMaster] getWidth]) / $dbu}]
}

# each pin channel holds the input registers and the hold buffers of the two macros that face it
set channel 10.8

# a gap between macros narrower than this holds row ends that no M5 strap reaches
set min_gap 8.0
set east_edge [expr {$core_west - $min_gap}]
proc next_x {x width} {
  upvar east_edge east_edge min_gap min_gap
  if {$x < $east_edge + $min_gap} {
    set x [expr {$east_edge + $min_gap}]
  }
  set east_edge [expr {$x + $width}]
  return $x
}

# gain banks
# each tap column has its even bank west and its odd bank east, pins facing each other
set banks [dict create]
foreach inst [macros_of fakeregfile_32x46] {
  set name [$inst getName]
  if {![regexp {tap[^0-9/]*([0-9]+)} $name -> tap] || ![regexp {(even|odd)} $name -> parity]} {
    utl::error FLW 931 "Cannot tell the tap and bank of $name."
  }
  dict set banks $tap $parity $inst
}
set tap_pitch [expr {($lms_west - $taps_west) / [dict size $banks]}]
foreach tap [lsort -integer [dict keys $banks]] {
  set even [dict get $banks $tap even]
  set odd [dict get $banks $tap odd]
  set center [expr {$taps_west + ($tap + 0.5) * $tap_pitch}]
  set x [next_x [expr {$center - $channel / 2 - [width_of $even]}] [width_of $even]]
  place_north $even $x MY
  set x [next_x [expr {$x + [width_of $even] + $channel}] [width_of $odd]]
  place_north $odd $x R0
}

# capture buffer and master tables
# the capture buffer faces the first master across one channel, the second master faces the back of the first
set capture {}
set masters {}
foreach inst [macros_of fakeregfile_128x64] {
  set name [$inst getName]
  if {[regexp {capture} $name]} {
    lappend capture $inst
  } elseif {[regexp {master[^0-9/]*([0-9]+)} $name -> index]} {
    lappend masters [list $index $inst]
  } else {
    utl::error FLW 932 "Cannot tell what $name holds."
  }
}
if {[llength $capture] != 1} {
  utl::error FLW 933 "Expected one capture buffer, found [llength $capture]."
}
set capture [lindex $capture 0]
set x [next_x $lms_west [width_of $capture]]
place_north $capture $x MY
foreach entry [lsort -integer -index 0 $masters] {
  set master [lindex $entry 1]
  set x [next_x [expr {$east_edge + $channel}] [width_of $master]]
  place_north $master $x R0
}
if {$east_edge > $packet_west} {
  utl::error FLW 935 [format "The macros reach %.1f um, past the packet zone at %.1f um." $east_edge $packet_west]
}
