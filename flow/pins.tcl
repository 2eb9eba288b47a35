# pins by interface edge
source $::env(FLOW_SCRIPTS)/zones.tcl
set die [$block getDieArea]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set taps_middle [expr {($taps_west + $lms_west) / 2}]

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq {}} {
    utl::error FLW 921 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

proc region {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# input stream over the index unit at the west end of the actuator
set_io_pin_constraint -group -order -region [region top $actuator_west $taps_west] \
  -pin_names [concat [ports_matching {^in_valid$}] [ports_matching {^in_i\[}] [ports_matching {^in_q\[}]]

# output stream under the middle of the tap columns, beside the tap sum
set_io_pin_constraint -group -order -region [region bottom [expr {$taps_middle - 15}] [expr {$taps_middle + 15}]] \
  -pin_names [concat [ports_matching {^out_valid$}] [ports_matching {^out_i\[}] [ports_matching {^out_q\[}]]

# feedback and obs_phase under the capture and LMS logic
set_io_pin_constraint -group -order -region [region bottom $lms_west $packet_west] \
  -pin_names [concat [ports_matching {^obs_phase$}] [ports_matching {^fb_valid$}] \
    [ports_matching {^fb_i0\[}] [ports_matching {^fb_q0\[}] [ports_matching {^fb_i1\[}] [ports_matching {^fb_q1\[}]]

# packet port and cfg_phase
set_io_pin_constraint -group -order -region [region right 0 $die_height] \
  -pin_names [concat [ports_matching {^cfg_phase$}] [ports_matching {^pkt_in_valid$}] [ports_matching {^pkt_in_ready$}] \
    [ports_matching {^pkt_in_data\[}] [ports_matching {^pkt_out_valid$}] [ports_matching {^pkt_out_ready$}] \
    [ports_matching {^pkt_out_data\[}]]

# clocks, reset and test
set_io_pin_constraint -region [region left 0 $die_height] \
  -pin_names [concat [ports_matching {^(clk_dpd|scan_clk|rst_n|test_mode|scan_en)$}] \
    [ports_matching {^scan_in\[}] [ports_matching {^scan_out\[}]]
