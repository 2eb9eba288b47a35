if {![info exists ::env(PARASITICS_FILE)] || ![file readable $::env(PARASITICS_FILE)]} {
  error "PARASITICS_FILE, the configuration's wire estimate, is not set or cannot be read"
}
proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# one pass
# A process holds one database and one set of constraints, and ord::clear crashes, so each
# database and mode is timed by an openroad of its own started from below.
if {[info exists ::env(HOLD_SHIFT_ROWS)]} {
  source scripts/read_views.tcl
  read_db $::env(ODB)
  set block [ord::get_db_block]

  set ::clock_tree_built 1
  read_sdc sdc/bisha_dpd_$::env(MODE).sdc
  set_propagated_clock [all_clocks]
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
  } else {
    set ::env(PLATFORM_DIR) $platform
    source $::env(PARASITICS_FILE)
    estimate_parasitics -placement
  }

  set buffer_masters [dict create]
  foreach cell [get_lib_cells */*] {
    if {[$cell is_buffer]} {
      dict set buffer_masters [get_name $cell] 1
    }
  }

  # input port at the start of the chain, through buffers and delay cells
  proc origin {net} {
    while {$net ne "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [$bterm getName]
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![dict exists $::buffer_masters [[[$driver getInst] getMaster] getName]]} {
        return ""
      }
      set input NULL
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set input [$iterm getNet]
        }
      }
      set net $input
    }
    return ""
  }

  # worst hold slack per endpoint
  # the slack is read from the path end of the search, because openroad can crash on a timing
  # property read after a search
  set slacks [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set name [get_full_name $pin]
      set bterm [$block findBTerm $name]
      set kind [expr {$bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" ? "output" : "other"}]
      set master port
    } else {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set terminal [[$iterm getMTerm] getName]
      set name [$inst getName]/$terminal
      if {[string match fakeregfile* $master]} {
        set kind macro
      } elseif {[string match SDF* $master] && $terminal eq "SI"} {
        set kind [expr {[string match scan_in* [origin [$iterm getNet]]] ? "head" : "hop"}]
      } elseif {[regexp {^(ASYNC_DFF|DFF|SDF)} $master] && $terminal in {D SE}} {
        set kind data
      } else {
        set kind other
        set master $master/$terminal
      }
    }
    if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 1]} {
      dict set slacks $name [list $kind $slack $master]
    }
  }
  if {[dict size $slacks] == 0} {
    fail "no hold endpoint timed in [file tail $::env(ODB)], mode $::env(MODE)"
  }

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set rows [open $::env(HOLD_SHIFT_ROWS) w]
  puts $rows "# scan_flops $scan_flops"
  dict for {name row} $slacks {
    puts $rows [list $name {*}$row]
  }
  close $rows
  puts "[dict size $slacks] endpoints of [file tail $::env(ODB)] in mode $::env(MODE) at $corner"
  exit
}

# inputs
foreach name {ODB CORNER ROWS_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set routed_odb [file normalize $::env(ODB)]
set results [file dirname $routed_odb]
set tree_odb [file normalize [expr {[info exists ::env(CTS_ODB)] ? $::env(CTS_ODB) : "$results/4_cts.odb"}]]
set spef [file normalize [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "$results/6_final.spef"}]]
foreach path [list $tree_odb $routed_odb $spef] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
file mkdir $::env(ROWS_DIR)

# passes
set stages [dict create tree [list $tree_odb ""] routed [list $routed_odb $spef]]
set modes {func shift}
set endpoints [dict create]
foreach stage {tree routed} {
  lassign [dict get $stages $stage] odb parasitics
  foreach mode $modes {
    set rows $::env(ROWS_DIR)/${stage}_${mode}_$corner.rows
    set log $::env(ROWS_DIR)/${stage}_${mode}_$corner.log
    file delete $rows
    set ::env(HOLD_SHIFT_ROWS) $rows
    set ::env(ODB) $odb
    set ::env(SPEF) $parasitics
    set ::env(MODE) $mode
    set start [clock seconds]
    if {[catch {exec openroad -exit -no_init -threads [ord::thread_count] [info script] >& $log} message]} {
      fail "the $stage pass in mode $mode failed, see $log: [lindex [split $message \n] 0]"
    }
    if {![file readable $rows]} {
      fail "the $stage pass in mode $mode wrote no rows, see $log"
    }
    set handle [open $rows]
    set table [dict create]
    foreach line [split [read -nonewline $handle] "\n"] {
      if {[string match "# scan_flops *" $line]} {
        set scan_flops [lindex $line 2]
      } else {
        dict set table [lindex $line 0] [lrange $line 1 end]
      }
    }
    close $handle
    dict set endpoints $stage $mode $table
    puts "pass $stage $mode: [dict size $table] endpoints of [file tail $odb] in [expr {[clock seconds] - $start}] s"
  }
}
unset ::env(HOLD_SHIFT_ROWS)

# shift per kind
# only the endpoints whose estimated slack is near the tree-stage margin bear on it
set margin 15.0
set window 40.0
set kinds {hop head data macro output other}
set kind_labels {
  hop "scan hop (SI)" head "scan_in head (SI)" data "register D/SE" macro "register-file input"
  output "output port" other "other"
}
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set rank [expr {max(1, int(ceil($fraction * [llength $sorted])))}]
  return [lindex $sorted [expr {$rank - 1}]]
}
proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

puts ""
puts "hold slack at $corner, [file tail $routed_odb] with [file tail $spef] less [file tail $tree_odb]\
estimated from placement, in ps, propagated clocks"
puts [format "%-6s %-22s %9s %7s %7s %7s %7s %7s %7s %8s" mode kind endpoints "tree" "routed" window \
  mean p5 min "routed"]
puts [format "%-6s %-22s %9s %7s %7s %7s %7s %7s %7s %8s" "" "" "in both" only only "" shift shift shift least]
set least_lines {}
set other_masters [dict create]
foreach mode $modes {
  set tree [dict get $endpoints tree $mode]
  set routed [dict get $endpoints routed $mode]
  foreach kind $kinds {
    set both 0
    set tree_only 0
    set routed_only 0
    set shifts {}
    set least ""
    set least_pin ""
    dict for {name row} $tree {
      lassign $row tree_kind tree_slack master
      if {$tree_kind ne $kind} {
        continue
      }
      if {$kind eq "other"} {
        dict incr other_masters "$mode $master"
      }
      if {![dict exists $routed $name]} {
        incr tree_only
        continue
      }
      incr both
      set routed_slack [lindex [dict get $routed $name] 1]
      if {abs($tree_slack - $margin) <= $window} {
        lappend shifts [expr {$routed_slack - $tree_slack}]
      }
    }
    dict for {name row} $routed {
      lassign $row routed_kind routed_slack
      if {$routed_kind ne $kind} {
        continue
      }
      if {![dict exists $tree $name]} {
        incr routed_only
      }
      if {$least eq "" || $routed_slack < $least} {
        set least $routed_slack
        set least_pin $name
      }
    }
    if {$both + $tree_only + $routed_only == 0} {
      continue
    }
    set mean ""
    set low ""
    set lowest ""
    if {[llength $shifts] > 0} {
      set mean [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
      set low [percentile $shifts 0.05]
      set lowest [tcl::mathfunc::min {*}$shifts]
    }
    puts [format "%-6s %-22s %9d %7d %7d %7d %7s %7s %7s %8s" $mode [dict get $kind_labels $kind] $both \
      $tree_only $routed_only [llength $shifts] [number $mean] [number $low] [number $lowest] [number $least]]
    if {$least_pin ne ""} {
      lappend least_lines "least routed slack, $mode, [dict get $kind_labels $kind]: [number $least] at $least_pin"
    }
  }
}
puts ""
foreach line $least_lines {
  puts $line
}
puts "rule: shift is the routed extracted slack less the tree-stage estimated slack of an endpoint timed in both"
puts "rule: window counts the endpoints whose estimated slack is within $window of the $margin margin,\
and mean, p5 (nearest rank) and min are over them"
puts "rule: an SI pin of an SDF flop is a scan_in head when its net reaches a scan_in port through buffers\
and delay cells"
puts "rule: tree only and routed only are endpoints timed in one database alone, with no shift"
foreach mode $modes {
  set timed 0
  dict for {name row} [dict get $endpoints tree $mode] {
    if {[lindex $row 0] in {hop head}} {
      incr timed
    }
  }
  if {$timed < $scan_flops} {
    puts "note: in mode $mode the tree stage times the SI pins of $timed of $scan_flops SDF flops"
  }
}
if {[dict size $other_masters] > 0} {
  set counts {}
  dict for {key count} $other_masters {
    lappend counts "[lindex $key 1] ([lindex $key 0]) $count"
  }
  puts "note: other endpoints of the tree stage by cell and pin: [join $counts {, }]"
}
