# zones from west to east: clock, actuator, capture and LMS, packet
# the fractions are the plan's 12, 120, 80 and 30 um of a 250 um strip, with the index unit
# and delay line taking the first 24 um of the actuator
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]
set core_north [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_east - $core_west}]

set actuator_west [expr {$core_west + 0.048 * $core_width}]
set taps_west [expr {$core_west + 0.144 * $core_width}]
set lms_west [expr {$core_west + 0.528 * $core_width}]
set packet_west [expr {$core_west + 0.848 * $core_width}]
