if {![info exists ::env(PARASITICS_FILE)] || ![file readable $::env(PARASITICS_FILE)]} {
  error "PARASITICS_FILE, the configuration's wire estimate, is not set or cannot be read"
}
source scripts/read_views.tcl
if {![file readable $::env(ODB)]} {
  error "$::env(ODB) cannot be read"
}
if {$::env(CLOCKS) ni {ideal propagated}} {
  error "CLOCKS is $::env(CLOCKS), not ideal or propagated"
}
read_db $::env(ODB)

# the port budgets count from the mean arrival of a built tree
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc sdc/bisha_dpd_func.sdc
if {$::env(CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from [file tail $::env(SPEF)]"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $::env(PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# worst slack per ordered pair
# a search frees the paths of the one before, so each slack is read at once
proc worst_slack {launch capture side} {
  set worst ""
  foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $side \
                  -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.1f $worst]
}

set rows [open $::env(ROWS) w]
puts $rows "# [file tail $::env(ODB)], $::env(CLOCKS) clocks, parasitics $parasitics"
foreach launch {clk_dpd clk_obs clk_cfg} {
  foreach capture {clk_dpd clk_obs clk_cfg} {
    set line "$launch $capture [worst_slack $launch $capture max] [worst_slack $launch $capture min]"
    puts "$corner $line"
    puts $rows $line
  }
}
close $rows
