source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] 3_place.sdc
source $::env(FLOW_SCRIPTS)/parasitics.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# where the index unit and the actuator shadow stand: tenth, middle and ninetieth percentile of x
foreach pattern {dpd_path/index/* dpd_path/shadow/* dpd_path/shadow/staging* dpd_path/shadow/comp_*} {
  set xs {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs [expr {$x / double($dbu)}]
    }
  }
  set xs [lsort -real $xs]
  set count [llength $xs]
  if {$count == 0} {
    puts [format "%-28s no cells" $pattern]
    continue
  }
  puts [format "%-28s %5d cells, x at 10%% %.1f, 50%% %.1f, 90%% %.1f um" $pattern $count \
    [lindex $xs [expr {$count / 10}]] [lindex $xs [expr {$count / 2}]] [lindex $xs [expr {9 * $count / 10}]]]
}

# half-perimeter wire length
set total 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set box [$net getTermBBox]
  incr total [expr {[$box dx] + [$box dy]}]
}
puts [format "half-perimeter wire length %.0f um" [expr {double($total) / $dbu}]]

# worst clk_dpd paths and their longest net
set longest 0.0
set longest_net ""
set paths [find_timing_paths -path_delay max -group_path_count 20 -from [get_clocks clk_dpd] -to [get_clocks clk_dpd]]
puts [format "clk_dpd to clk_dpd worst setup slack %.1f ps at SS" [get_property [lindex $paths 0] slack]]
foreach path $paths {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    set box [$db_net getTermBBox]
    set length [expr {double([$box dx] + [$box dy]) / $dbu}]
    if {$length > $longest} {
      set longest $length
      set longest_net [get_full_name $net]
    }
  }
}
puts [format "longest net in the 20 worst clk_dpd paths: %.1f um (%s)" $longest $longest_net]
