# NOT IN THE FLOW: no make target runs this script. Its four tries on the routed databases of
# runs f02 and f03 ended with the detailed router restarting on every net (runs/f03.rst); it is
# kept for the next attempt at a post-route hold ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# hold ECO on the routed database
# Hold is repaired before routing on placement parasitics, and in run f02 the routed block
# still missed hold at sign-off by up to 61 ps at FF (33 endpoints). This stage repairs hold
# at the fast corner alone (CORNERS=fast, as in flow/hold.tcl) with parasitics extracted from
# the routed wires, places the new buffers, takes the wires off every net whose cells were
# added, moved or resized, and routes those nets again.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the nets into the clock mux are kept from the repair, as in flow/hold.tcl
set held {}
foreach inst [$block getInsts] {
  if {![string match clocks/root_mux/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "before the ECO, fast corner, extracted parasitics:"
report_worst_slack -min -digits 1
report_tns -digits 1

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
# a full global route of the routed block first gave the detailed router new guides for every
# net, and it ended 1,410,237 violations in and crashed (run f03), so the router follows only
# the changes
global_route -start_incremental
# a small margin: the stage mends what routing left, and the flow's margin of 20 ps took
# 6,261 endpoints into the repair on run f02's routed database
repair_timing -hold -hold_margin 5 -setup_margin 0 -repair_tns 100 -verbose

# only new and resized cells move: the others are locked around the legalisation, because on
# run f02's database it otherwise moved 9,123 cells, and routing the moved pins against the
# old wires began with 75,539 violations
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
      || [lindex [dict get $before $name] 2] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed 1
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] nx ny
    set changed [expr {$x != $nx || $y != $ny || $master ne [[$inst getMaster] getName]}]
  }
  if {!$changed} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 970 "ECO: $changed_cells cells added, moved or resized; wires taken off $destroyed nets."
# The router counts the routed wires into the resources of each tile and finds some already
# fuller than its model allows (GRT-0116 on run f03's database), so the few changed nets are
# given guides through those tiles and the detailed router, which knows the real tracks, has
# the last word: its violations are checked below.
global_route -end_incremental -allow_congestion
foreach net $held {
  $net setDoNotTouch 0
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 972 "The ECO's detailed routing left $markers violations."
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 971 "The ECO left unrouted nets."
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "after the ECO, fast corner, extracted parasitics:"
report_worst_slack -min -digits 1
report_tns -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
