source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# hold repair at one corner alone: make runs it with CORNERS=fast, then with CORNERS=slow
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# the mux's inferred gating check on test_mode fails by the whole scan_clk high phase and
# cannot be met by delay, so the nets into the mux are kept from the repair
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clocks/root_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    while {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
estimate_parasitics -placement
repair_timing_helper -hold
foreach net $held {
  $net setDoNotTouch 0
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
