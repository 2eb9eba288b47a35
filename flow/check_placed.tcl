source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# a warning while the flow's constraints are read fails the check, and the early sign-off run
# holds the sign-off modes to the same
utl::redirectStringBegin
set code [catch {read_sdc sdc/bisha_dpd_flow.sdc} message]
set output [utl::redirectStringEnd]
puts $output
if {$code} {
  lappend failures "read_sdc: $message"
}
foreach line [split $output "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "read_sdc: $line"
  }
}

# unconstrained endpoints
# the flow's constraints leave test_mode and scan_en free, so every endpoint is timed in some clock
# registers see both clk_dpd and scan_clk there, so multiple clocks are not a fault
source $::env(LAYER_PARASITICS_FILE)
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set output [utl::redirectStringEnd]
puts $output
foreach line [split $output "\n"] {
  if {[regexp {Warning|WARNING|unconstrained|no clock} $line]} {
    lappend failures "check_setup: $line"
  }
}

# macros
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "no macro found"
}

# supplies
if {[catch {source $::env(FLOW_SCRIPTS)/check_supply.tcl} message]} {
  lappend failures "supply: $message"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 961 "[llength $failures] placed-design checks failed."
}
puts "All placed-design checks passed on [file tail $::env(CHECK_ODB)]."
