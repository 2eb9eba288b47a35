# electrical repair on global-route parasitics
# in run f07 the nets nearest the slew limit came out up to 8.4% slower once extracted than on
# this estimate (net5029 at SS), so 10% of the slew and capacitance limits is kept in hand here
# and the route ECO mends what routing takes beyond that
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -verbose
utl::info FLW 976 "Global route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations left after the electrical repair."

# setup repair on global-route parasitics
# the repair after the tree works on placement estimates, and clk_dpd read 40 to 60 ps short
# once routed globally in runs f06 and t3 (index unit stage 5, long wires), so setup alone is
# repaired again here; hold stays with the one-corner sessions before routing
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# slack per clock after global routing
# setup at the slow corner, hold at both, from global-route parasitics
proc worst_slack {clock corner side} {
  set paths [find_timing_paths -path_group $clock -corner $corner -path_delay $side -group_path_count 1]
  if {$paths eq ""} {
    return NA
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set summary [open $::env(REPORTS_DIR)/global_route_summary.txt w]
foreach clock {clk_dpd clk_obs clk_cfg scan_clk} {
  set line [format "%s setup_slow %s hold_slow %s hold_fast %s" $clock [worst_slack $clock slow max] \
    [worst_slack $clock slow min] [worst_slack $clock fast min]]
  puts $line
  puts $summary $line
}
close $summary
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 2 -digits 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/global_route_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 2 -digits 1 >> $::env(REPORTS_DIR)/global_route_timing.rpt
