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

# hold margins by endpoint kind
# HOLD_HOP_MARGIN gives the scan hops (SI pins fed by a flop) a margin of their own: every endpoint
# is repaired to it first, then every other kind to HOLD_SLACK_MARGIN with the hop checks disabled
if {[info exists ::env(HOLD_HOP_MARGIN)]} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(HOLD_HOP_MARGIN)
  repair_timing_helper -hold
  set hops {}
  foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm SI] getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
           [regexp {^(BUF|HB)} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
      lappend hops $cell
    }
  }
  set_disable_timing -from CLK -to SI $hops
  set ::env(HOLD_SLACK_MARGIN) $margin
  repair_timing_helper -hold
  unset_disable_timing -from CLK -to SI $hops
  utl::info FLW 995 "Scan hops at [set ::env(HOLD_HOP_MARGIN)] ps of hold margin: [llength $hops]."
} else {
  repair_timing_helper -hold
}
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
