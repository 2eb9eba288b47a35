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

# hold margins by endpoint kind and corner
# HOLD_MARGINS_FAST and HOLD_MARGINS_SLOW give a margin in ps to each kind (specification, Hold
# repair): hop, an SI pin fed by a flop; register, the other data, scan-enable and clock-gate
# enable pins of registers; register_file, the inputs of the register files; output, the output
# ports; input, every endpoint that an input port reaches, on all its paths, the scan_in chain
# heads among them. The repair runs once a margin, lowest first. Before each run, every kind whose
# margin is already reached is taken out by a hold false path to its pins, and the exceptions are
# removed again at the end.
set corner [expr {$::env(CORNERS) eq "fast" ? "FAST" : "SLOW"}]
if {![info exists ::env(HOLD_MARGINS_$corner)]} {
  utl::error FLW 994 "HOLD_MARGINS_$corner is not set."
}
set margins $::env(HOLD_MARGINS_$corner)
set kinds {hop register register_file output input}
if {[lsort [dict keys $margins]] ne [lsort $kinds]} {
  utl::error FLW 993 "HOLD_MARGINS_$corner gives [dict keys $margins], not $kinds."
}

# endpoint pins by kind
proc chain_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" &&
         [regexp {^(BUF|HB)} [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}
set pins [dict create hop {} register {} register_file {} output [all_outputs]]
foreach pattern {ASYNC_DFF* DFF* SDF* DHL* DLL* ICG* fakeregfile*} {
  foreach cell [get_cells -filter "ref_name =~ $pattern" *] {
    set macro [string match fakeregfile* $pattern]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getMTerm] getName]
      if {$macro} {
        if {$name ni {rclk wclk}} {
          dict lappend pins register_file $pin
        }
      } elseif {$name eq "CLK"} {
        continue
      } elseif {$name eq "SI"} {
        set source [chain_source $iterm]
        if {$source ne "NULL" && [$source getFirstOutput] ne "NULL"} {
          dict lappend pins hop $pin
        }
      } else {
        dict lappend pins register $pin
      }
    }
  }
}
# an endpoint that an input port reaches is of the input kind, so that taking out another kind by
# its pins never takes out a path from an input port
set inputs [all_inputs -no_clocks]
set port_fed [dict create]
set input_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  dict set port_fed [get_full_name $pin] 1
  lappend input_pins $pin
}
foreach kind {hop register register_file output} {
  set kept {}
  foreach pin [dict get $pins $kind] {
    if {![dict exists $port_fed [get_full_name $pin]]} {
      lappend kept $pin
    }
  }
  utl::info FLW 996 "Hold margin at $corner, $kind: [dict get $margins $kind] ps on [llength $kept] pins\
([expr {[llength [dict get $pins $kind]] - [llength $kept]}] more reached from an input port)."
  dict set pins $kind $kept
}
dict set pins input $input_pins
utl::info FLW 997 "Hold margin at $corner, input: [dict get $margins input] ps on the [llength $input_pins] endpoints\
that the [llength $inputs] input ports reach."

set done {}
foreach level [lsort -real -unique [dict values $margins]] {
  foreach kind $kinds {
    if {[dict get $margins $kind] < $level && $kind ni $done} {
      set_false_path -hold -to [dict get $pins $kind]
      lappend done $kind
    }
  }
  set ::env(HOLD_SLACK_MARGIN) $level
  set active {}
  foreach kind $kinds {
    if {$kind ni $done} {
      lappend active $kind
    }
  }
  utl::info FLW 995 "Hold repair at $corner to $level ps: [join $active {, }]."
  repair_timing_helper -hold
}
foreach kind $done {
  unset_path_exceptions -hold -to [dict get $pins $kind]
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
