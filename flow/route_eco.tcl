# Slew, capacitance and hold are repaired after the first detailed route, in the routing process,
# so that the second detailed_route reroutes only the changed nets; a fresh process rerouted every
# net (run f03).
# With both corners in one session the divided clocks get the slow corner's latency up to their
# gates at the fast corner too, so each corner is timed and repaired in a session of its own,
# started from here on a copy of the routed database, and its edits are replayed here.
set eco_script [file normalize [info script]]

# one-corner session
if {[info exists ::env(ROUTE_ECO_CORNER)]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design 5_2_route_eco.odb 5_1_grt.sdc
  set corner $::env(ROUTE_ECO_CORNER)
  set block [ord::get_db_block]

  # changed nets get placement estimates in the repair; the extraction reaches the timer only
  # through a SPEF
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/route_eco_$corner.spef
  write_spef $spef
  read_spef $spef
  file delete $spef

  # the tree offsets are timed in the functional mode, as the clock report times them; the flow's
  # constraints, which leave test_mode free, time clk_dpd through the scan clock's mux as well
  set ::clock_tree_built 1
  if {$::env(ROUTE_ECO_REPAIR) eq "clock"} {
    source [file join [file dirname $::env(FLOW_SDC_FILE)] bisha_dpd_func.sdc]
  } else {
    source $::env(FLOW_SDC_FILE)
  }
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)

  # the clock mux's gating check on test_mode is left out of the figures
  proc figures {corner label} {
    set worst {}
    set total 0.0
    set count 0
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
                    -sort_by_slack] {
      set endpoint [get_full_name [get_property $path endpoint]]
      if {[string match clocks/root_mux/* $endpoint]} {
        continue
      }
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr count
      if {[llength $worst] < 3} {
        lappend worst [format "%s %.1f" $endpoint $slack]
      }
    }
    set hold NA
    foreach path [find_timing_paths -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
      if {![string match clocks/root_mux/* [get_full_name [get_property $path endpoint]]]} {
        set hold [get_property $path slack]
        break
      }
    }
    puts [format "route eco %s %s: hold %s ps, %d endpoints below 0 by %.1f ps in all, setup %.1f ps" $corner \
      $label [format %.1f $hold] $count $total [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    foreach line $worst {
      puts "route eco $corner $label: $line"
    }
    puts [format "route eco %s %s: %d slew and %d capacitance violations" $corner $label \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set ::worst_hold $hold
  }

  if {$::env(ROUTE_ECO_REPAIR) eq "0"} {
    figures $corner "after the ECO route"
    if {[sta::worst_slack_cmd max] < 0} {
      utl::warn FLW 984 "Setup misses at the $corner corner after the ECO route."
    }
    if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
      utl::warn FLW 985 "Slew or capacitance limits missed at the $corner corner after the ECO route."
    }
    if {$::worst_hold ne "NA" && $::worst_hold < 0} {
      utl::warn FLW 975 "Hold misses at the $corner corner after the ECO route."
    }
    exit
  }
  figures $corner "before"

  # the mux's gating check on test_mode cannot be met by delay, as in flow/hold.tcl
  foreach inst [$block getInsts] {
    if {![string match clocks/root_mux/* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      while {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
    }
  }

  # netlist before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  set nets_before [dict create]
  foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
  }

  # tree offsets, in a session of their own ahead of the repair rounds (flow/tree_offsets.tcl)
  if {$::env(ROUTE_ECO_REPAIR) eq "clock"} {
    source [file join [file dirname $eco_script] tree_offsets.tcl]
    repair_tree_offsets
  } else {
    # electrical repair
    # every repair before this one works on estimates, and run f07 went over the slew limit on two
    # nets once extracted (net5029 at SS, dpd_path/shadow/net4623 at FF), so the limits are met
    # here on the extracted wires ahead of hold. The nets it changes keep placement estimates until
    # they are routed, so they get the same 10% margin as the repair on global-route parasitics.
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    figures $corner "after the electrical repair"

    # loads split behind buffers
    # The electrical repair buffers a net by its own estimate of the net's wire, so a net whose
    # extracted wire misses the slew limit while that estimate does not is left as it was (runs f16
    # and f17: dpd_path/index/net5771, a BUFx16f driving 72 loads, 57.5 fF, over 15 x 31 um of the
    # index fence, 329 ps at FF against 320 after every round). Each net whose loads still miss the
    # limit after the electrical repair and that has at least 8 loads gets its cell loads split
    # along the longer side of their box into groups of at most 16, each behind a buffer at the
    # centre of its group.
    proc split_loads {corner suffix} {
      sta::with_output_to_variable text {
        report_check_types -max_slew -violators -digits 1
      }
      set nets [dict create]
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
          set pin [get_pins $pin_name]
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set net [get_nets -of_objects $pin]
          dict set nets [get_full_name $net] $net
        }
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set count 0
      dict for {name net} $nets {
        if {[[sta::sta_to_db_net $net] isSpecial]} {
          continue
        }
        set loads {}
        foreach pin [get_pins -of_objects $net] {
          if {[get_property $pin direction] ne "input"} {
            continue
          }
          set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
          lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                           [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
        if {[llength $loads] < 8} {
          continue
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -real -index $index $loads]
        set groups [expr {([llength $loads] + 15) / 16}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set group 0} {$group < $groups} {incr group} {
          set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
          if {[llength $members] == 0} {
            continue
          }
          set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
          set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
          set buffer_name route_eco_split_${corner}${suffix}_$count
          insert_buffer -buffer_cell [get_lib_cells */BUFx6f_ASAP7_75t_L] \
            -load_pins [lmap load $members {lindex $load 0}] -location [list $x $y] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
          incr count
        }
        utl::info FLW 910 "Route ECO at the $corner corner: [llength $loads] loads of $name split behind $groups buffers."
      }
      return $count
    }
    if {[sta::max_slew_violation_count] > 0 && [split_loads $corner $::env(ROUTE_ECO_SUFFIX)] > 0} {
      figures $corner "after the load split"
    }

    repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -setup_margin 0 -repair_tns 100 -verbose
    figures $corner "after the repair, placement estimate on changed nets"

    # setup, which hold buffers must not break
    # The nets that the repairs above changed have no routes that match them, and buffering from
    # routes stops the session (RSZ-0074, seen on the flow's gcd example at a 240 ps clock), so setup is repaired by
    # sizing, pin swaps and cloning alone.
    if {[sta::worst_slack_cmd max] < 0} {
      repair_timing -setup -setup_margin 0 -skip_buffer_removal -skip_buffering -verbose
      figures $corner "after the setup repair"
    }
  }

  # only new and resized cells move
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
        || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # edits for the routing process
  set edits {}
  set touched [dict create]
  foreach net [$block getNets] {
    if {![dict exists $nets_before [$net getName]]} {
      lappend edits [list net [$net getName]]
    }
  }
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    set old_pins {}
    if {![dict exists $before $name]} {
      lappend edits [list inst $name $master {*}$place]
      incr changed_cells
    } else {
      set old [dict get $before $name]
      set old_pins [lindex $old 4]
      if {[lrange $old 0 3] ne [list $master {*}$place]} {
        lappend edits [list master $name $master] [list place $name {*}$place]
        incr changed_cells
      } elseif {$old_pins eq $pins} {
        continue
      }
    }
    # a changed cell's nets are all rerouted, a rewired one's only where the net changed
    set moved [expr {$old_pins eq "" || [lrange [dict get $before $name] 0 3] ne [list $master {*}$place]}]
    foreach pin [lsort -unique [concat [dict keys $old_pins] [dict keys $pins]]] {
      set old_net [expr {[dict exists $old_pins $pin] ? [dict get $old_pins $pin] : ""}]
      set new_net [expr {[dict exists $pins $pin] ? [dict get $pins $pin] : ""}]
      if {$old_net ne $new_net} {
        lappend edits [list connect $name $pin $new_net]
      }
      if {$old_net ne $new_net || $moved} {
        foreach net_name [list $old_net $new_net] {
          if {$net_name ne ""} {
            dict set touched $net_name 1
          }
        }
      }
    }
  }
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      lappend edits [list remove $name]
      foreach net_name [dict values [lindex $entry 4]] {
        dict set touched $net_name 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend edits [list touch $name]
    }
  }
  set file [open $::env(OBJECTS_DIR)/route_eco_$corner$::env(ROUTE_ECO_SUFFIX).txt w]
  puts $file [join $edits "\n"]
  close $file
  utl::info FLW 980 "Route ECO at the $corner corner: $changed_cells cells added or changed, [dict size $touched] nets touched."
  exit
}

# routing process
# Round 1 is named as before; a later round's logs and edit lists end in _round<N>.
proc eco_session {script corner repair round} {
  set suffix [expr {$round == 1 ? "" : "_round$round"}]
  set log $::env(LOG_DIR)/5_2_route_eco_$corner$suffix[expr {$repair ? "" : "_after"}].log
  exec env ROUTE_ECO_CORNER=$corner ROUTE_ECO_REPAIR=$repair ROUTE_ECO_SUFFIX=$suffix CORNERS=$corner \
    $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash $script >& $log
  set handle [open $log]
  set missed {}
  foreach line [split [read $handle] "\n"] {
    if {[string match "route eco *" $line] || [regexp {FLW-0(98[045]|975)} $line]} {
      puts $line
    }
    if {[regexp {FLW-0984} $line]} {
      lappend missed setup
    } elseif {[regexp {FLW-0985} $line]} {
      lappend missed electrical
    } elseif {[regexp {FLW-0975} $line]} {
      lappend missed hold
    }
  }
  close $handle
  return $missed
}

# replays a session's edit list in the routing process; the nets to reroute are added to ::rerouted
proc replay_edits {path} {
  set block [ord::get_db_block]
  set handle [open $path]
  set edits [split [string trim [read $handle]] "\n"]
  close $handle
  set added 0
  foreach edit $edits {
    if {$edit eq ""} {
      continue
    }
    set arguments [lrange $edit 1 end]
    switch [lindex $edit 0] {
      net {
        odb::dbNet_create $block {*}$arguments
      }
      inst {
        lassign $arguments name master x y orient
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr added
      }
      master {
        lassign $arguments name master
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $master]
      }
      place {
        lassign $arguments name x y orient
        set inst [$block findInst $name]
        $inst setOrient $orient
        $inst setLocation $x $y
      }
      connect {
        lassign $arguments name pin net_name
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        if {$net_name ne ""} {
          $iterm connect [$block findNet $net_name]
        }
      }
      remove {
        odb::dbInst_destroy [$block findInst {*}$arguments]
      }
      touch {
        dict set ::rerouted {*}$arguments 1
      }
      default {
        utl::error FLW 981 "Unknown route ECO edit: $edit"
      }
    }
  }
  return [list [llength $edits] $added]
}

set block [ord::get_db_block]

# tree offsets
# The crossings' tree offsets grow in routing (run f18, SS: clk_obs to clk_dpd 66.8 ps at the tree
# stage and 82.5 ps routed, bound 80; clk_cfg to clk_obs 129.4 and 140.9 ps, bound 140). A session
# at the slow corner, on the extracted wires of the first detailed route, gives the capture clock
# cell of a pair over its bound a slower master that fits in its place (flow/tree_offsets.tcl);
# the nets of the changed cells are rerouted here, within the clock nets' layers, before the
# repair rounds, which then see the new clock arrivals.
write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
exec env ROUTE_ECO_CORNER=slow ROUTE_ECO_REPAIR=clock ROUTE_ECO_SUFFIX=_clock CORNERS=slow \
  $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) -no_splash $eco_script \
  >& $::env(LOG_DIR)/5_2_route_eco_clock.log
file delete $::env(RESULTS_DIR)/5_2_route_eco.odb
set handle [open $::env(LOG_DIR)/5_2_route_eco_clock.log]
foreach line [split [read $handle] "\n"] {
  if {[string match "tree offsets before*" $line] || [string match "tree offsets after*" $line] ||
      [regexp {FLW-091[34]} $line]} {
    puts $line
  }
}
close $handle
set clock_edits $::env(OBJECTS_DIR)/route_eco_slow_clock.txt
set handle [open $clock_edits]
set clock_text [string trim [read $handle]]
close $handle
if {$clock_text ne ""} {
  set ::rerouted [dict create]
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -start_incremental
  lassign [replay_edits $clock_edits] count added
  foreach name [dict keys $::rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  set start [clock seconds]
  detailed_route {*}$::all_args
  utl::info FLW 915 [format "Route ECO tree offsets: %d edits replayed, %d nets rerouted in %.1f minutes, %d violations left." \
    $count [dict size $::rerouted] [expr {([clock seconds] - $start) / 60.0}] [detailed_route_num_drvs]]
} else {
  utl::info FLW 915 "Route ECO tree offsets: no cell changed."
}

# routing the new nets takes a little of the margin back
set ::env(ROUTE_ECO_HOLD_MARGIN) 5
# The routed wire of a net that the repair changed can be slower than its placement estimate (run
# f15: setup +2.9 ps at SS on the estimate, -49.1 ps and 17 slew pins at FF after the reroute, in
# the actuator's index unit). So the repair is done again on the rerouted, extracted wires while a
# corner misses setup, hold or the slew and capacitance limits after a reroute, up to three rounds.
# The first session of a round sees every net on its extracted wire, and the second sees the nets
# that the first changed on placement estimates. In the next round a corner that missed a slew or
# capacitance limit goes first, so that its electrical repair sees the routed wire of the net that
# misses: in run f16 the slow session went first in every round, and its setup repair resized the
# loads of a 72-pin net of the index unit, so that the fast session saw that net unrouted and
# found no slew miss, while the rerouted net missed the slew limit at FF after each of the rounds.
set max_rounds 3
set order {slow fast}
for {set round 1} {$round <= $max_rounds} {incr round} {
  set suffix [expr {$round == 1 ? "" : "_round$round"}]
  set ::rerouted [dict create]
  global_route -start_incremental

  # The second session sees the first one's nets without wires or parasitics. In the first round
  # the slow corner goes first: it changes a few nets, and the fast one then adds hold buffers on
  # any of them.
  foreach corner $order {
    write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
    eco_session $eco_script $corner 1 $round

    lassign [replay_edits $::env(OBJECTS_DIR)/route_eco_$corner$suffix.txt] count added
    utl::info FLW 982 "Replayed $count edits of the $corner session of round $round, $added cells added."

    # rewired nets lose their wires
    foreach name [dict keys $::rerouted] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  file delete $::env(RESULTS_DIR)/5_2_route_eco.odb
  global_connect
  check_placement -verbose

  # the routed wires fill some tiles past the global router's model (GRT-0116 on run f03), and the
  # detailed router, which sees the real tracks, decides
  global_route -end_incremental -allow_congestion
  if {[dict size $::rerouted] > 0} {
    set start [clock seconds]
    detailed_route {*}$::all_args
    utl::info FLW 983 [format "Route ECO round %d: %d nets rerouted in %.1f minutes, %d violations left." \
      $round [dict size $::rerouted] [expr {([clock seconds] - $start) / 60.0}] [detailed_route_num_drvs]]
  }

  write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
  set missed {}
  set first {}
  foreach corner {fast slow} {
    set misses [eco_session $eco_script $corner 0 $round]
    lappend missed {*}$misses
    if {"electrical" in $misses} {
      lappend first $corner
    }
  }
  file delete $::env(RESULTS_DIR)/5_2_route_eco.odb
  if {[llength $missed] == 0} {
    utl::info FLW 986 "Route ECO: setup, hold, slew and capacitance met at both corners after round $round."
    break
  }
  set order [concat $first [lmap corner {slow fast} {expr {$corner in $first ? [continue] : $corner}}]]
  if {$round < $max_rounds} {
    utl::info FLW 909 "Route ECO round [expr {$round + 1}]: [join [lsort -unique $missed] {, }] missed, sessions in the order [join $order {, }]."
  }
  if {$round == $max_rounds} {
    utl::warn FLW 987 "Route ECO: misses remain after $max_rounds rounds."
  }
}
