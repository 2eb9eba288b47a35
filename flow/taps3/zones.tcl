# zones from west to east: clock, actuator, capture and LMS, packet
# the configuration gives the west edges of the actuator, of its tap columns (after the index unit
# and delay line), of the capture and LMS zone and of the packet zone, as fractions of the core width
# (ZONE_EDGES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_east - $core_west}]

if {![info exists ::env(ZONE_EDGES)] || [llength $::env(ZONE_EDGES)] != 4} {
  utl::error FLW 905 "ZONE_EDGES needs four fractions of the core width."
}
lassign $::env(ZONE_EDGES) actuator_fraction taps_fraction lms_fraction packet_fraction
if {!(0 < $actuator_fraction && $actuator_fraction < $taps_fraction && $taps_fraction < $lms_fraction \
        && $lms_fraction < $packet_fraction && $packet_fraction < 1)} {
  utl::error FLW 906 "ZONE_EDGES must rise from west to east inside the core: $::env(ZONE_EDGES)."
}
set actuator_west [expr {$core_west + $actuator_fraction * $core_width}]
set taps_west [expr {$core_west + $taps_fraction * $core_width}]
set lms_west [expr {$core_west + $lms_fraction * $core_width}]
set packet_west [expr {$core_west + $packet_fraction * $core_width}]
