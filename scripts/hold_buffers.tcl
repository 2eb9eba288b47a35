# the views only tell buffers and delay cells from other cells, so one corner does
set ::env(CORNER) SS
source scripts/read_views.tcl

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# inputs
foreach name {ODB LOG_DIR CONFIG_TAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set odb [file normalize $::env(ODB)]
set results [file dirname $odb]
set cts_odb [file normalize [expr {[info exists ::env(CTS_ODB)] ? $::env(CTS_ODB) : "$results/4_cts.odb"}]]
set pre_odb [file normalize [expr {[info exists ::env(PRE_ODB)] ? $::env(PRE_ODB) : "$results/4_1_cts.odb"}]]
set routed [expr {$cts_odb ne $odb}]
foreach path [list $odb $cts_odb $pre_odb] {
  if {![file readable $path]} {
    fail "$path cannot be read"
  }
}
read_db $odb
set block [ord::get_db_block]

# tap count
# a database keeps no parameter, so TAPS is read from its register files, 2 * TAPS of 32x46 and
# (TAPS + 1) / 2 + 1 of 128x64
set taps $::env(CONFIG_TAPS)
if {![regexp {^[1-9][0-9]*$} $taps]} {
  fail "CONFIG_TAPS $taps is not a tap count"
}
set macro_counts [dict create fakeregfile_32x46 0 fakeregfile_128x64 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_counts $master]} {
    dict incr macro_counts $master
  }
}
set wanted [list [expr {2 * $taps}] [expr {($taps + 1) / 2 + 1}]]
set text "[dict get $macro_counts fakeregfile_32x46] fakeregfile_32x46 and\
[dict get $macro_counts fakeregfile_128x64] fakeregfile_128x64"
if {[dict values $macro_counts] ne $wanted} {
  fail "[file tail $odb] is not TAPS $taps: $text, where TAPS $taps has [join $wanted { and }]"
}
puts "PASS [file tail $odb] is TAPS $taps: $text, as configured"

set sessions {tree_fast tree_slow}
if {$routed} {
  lappend sessions eco_fast eco_slow
}
set labels {tree_fast "tree FF" tree_slow "tree SS" eco_fast "ECO FF" eco_slow "ECO SS"}
set logs {tree_fast 4_2_hold.log tree_slow 4_2_hold_slow.log eco_fast 5_2_route_eco_fast.log
  eco_slow 5_2_route_eco_slow.log}

# session counts
# A session that finds nothing to repair prints no RSZ-0032 line, so its count is taken from
# the last row of the hold repair table, and a log that never got to its end is refused.
set inserted [dict create]
set violating [dict create]
# A route ECO session of a later round (flow/route_eco.tcl) has a log of its own, whose counts add
# to its corner's.
proc round_files {pattern} {
  set found {}
  foreach path [glob -nocomplain $pattern] {
    if {[regexp {_round(\d+)\.(log|txt)$} $path -> round]} {
      lappend found [list $round $path]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set session_logs [dict create]
foreach session $sessions {
  set path $::env(LOG_DIR)/[dict get $logs $session]
  set paths [list $path]
  if {[string match eco_* $session]} {
    lappend paths {*}[round_files [file rootname $path]_round*.log]
  }
  dict set session_logs $session $paths
}
foreach session $sessions {
  set counts {}
  set rows {}
  set found 0
  foreach path [dict get $session_logs $session] {
    if {![file readable $path]} {
      fail "$path cannot be read"
    }
    set end [expr {[string match tree_* $session] ? {^write_db } : {FLW-0980}}]
    set handle [open $path]
    set rows_before [llength $rows]
    set table 0
    set complete 0
    foreach line [split [read $handle] "\n"] {
      if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
        lappend counts $count
      } elseif {[regexp {RSZ-0046\] Found (\d+) endpoints with hold violations} $line -> count]} {
        incr found $count
      } elseif {[regexp {No hold violations found} $line]} {
        lappend rows 0
      } elseif {[regexp {^Iteration \| Resized \| Buffers \| Cloned Gates} $line]} {
        set table 1
      } elseif {$table && [regexp {^\s*final \|\s*\d+ \|\s*(\d+) \|} $line -> count]} {
        lappend rows $count
        set table 0
      } elseif {[regexp $end $line]} {
        set complete 1
      }
    }
    close $handle
    if {!$complete} {
      fail "$path is incomplete: no line matching '$end'"
    }
    if {[llength $rows] == $rows_before} {
      fail "$path has no hold repair"
    }
  }
  set count [tcl::mathop::+ 0 {*}$counts]
  if {$count != [tcl::mathop::+ {*}$rows]} {
    fail "[join [dict get $session_logs $session] {, }]: RSZ-0032 counts $count hold buffers, the repair\
tables [tcl::mathop::+ {*}$rows]"
  }
  dict set inserted $session $count
  dict set violating $session $found
}

# hold cells
# repair_timing names its hold buffers hold<N>, numbered on from a count kept in the database
proc hold_number {name} {
  if {[regexp {(?:^|/)hold(\d+)$} $name -> number]} {
    return $number
  }
  return ""
}
proc hold_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set number [hold_number [$inst getName]]
    if {$number ne ""} {
      dict set cells [$inst getName] $number
    }
  }
  return $cells
}
proc stage_cells {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [hold_cells [[$db getChip] getBlock]]
  odb::dbDatabase_destroy $db
  return $cells
}

set before [stage_cells $pre_odb]
set present [hold_cells $block]
set after_tree [expr {$routed ? [stage_cells $cts_odb] : $present}]
set failures 0

# tree stage
# Both sessions write 4_cts.odb and no database is kept between them. The slow session numbers
# on from the fast one, so the lowest numbers are the fast session's.
set tree {}
dict for {name number} $after_tree {
  if {![dict exists $before $name]} {
    lappend tree [list $name $number]
  }
}
set tree [lsort -integer -index 1 $tree]
set fast_count [dict get $inserted tree_fast]
set session_of [dict create]
foreach entry $tree {
  dict set session_of [lindex $entry 0] [expr {[dict size $session_of] < $fast_count ? "tree_fast" : "tree_slow"}]
}
set gone {}
foreach entry $tree {
  if {![dict exists $present [lindex $entry 0]]} {
    lappend gone [lindex $entry 0]
  }
}
if {[llength $gone] > 0} {
  puts "FAIL [llength $gone] tree-stage hold buffers are missing from [file tail $odb], such as [lindex $gone 0]"
  incr failures
}
set split_text [list "tree FF and SS: hold cells of [file tail $cts_odb] that [file tail $pre_odb] lacks,\
the [dict get $inserted tree_fast] lowest numbers to FF and the rest to SS"]

# route ECO
# Both sessions start from the same count, because the routing process adds the first session's
# cells under their own names, so the numbers overlap and the sessions' edit lists decide.
if {$routed} {
  set eco [dict create]
  dict for {name number} $present {
    if {![dict exists $after_tree $name] && ![dict exists $before $name]} {
      dict set eco $name $number
    }
  }
  set edit_lists {}
  if {[info exists ::env(ECO_DIR)] && $::env(ECO_DIR) ne ""} {
    set edit_lists [list $::env(ECO_DIR)/route_eco_fast.txt $::env(ECO_DIR)/route_eco_slow.txt]
    foreach path $edit_lists {
      if {![file readable $path]} {
        set edit_lists {}
      }
    }
  }
  if {[llength $edit_lists] > 0} {
    set list_names {}
    foreach session {eco_fast eco_slow} first $edit_lists {
      set paths [list $first {*}[round_files [file rootname $first]_round*.txt]]
      lappend list_names {*}[lmap path $paths {file tail $path}]
      foreach path $paths {
        set handle [open $path]
        foreach line [split [read $handle] "\n"] {
          set name [lindex $line 1]
          if {[lindex $line 0] ne "inst" || [hold_number $name] eq ""} {
            continue
          }
          if {![dict exists $eco $name]} {
            puts "FAIL $name of [file tail $path] is no route ECO cell of [file tail $odb]"
            incr failures
            continue
          }
          dict set session_of $name $session
        }
        close $handle
      }
    }
    lappend split_text "ECO FF and SS: hold cells of [file tail $odb] that [file tail $cts_odb] lacks,\
by the sessions' edit lists [join $list_names {, }]"
  } elseif {[dict get $inserted eco_slow] == 0 || [dict get $inserted eco_fast] == 0} {
    set session [expr {[dict get $inserted eco_slow] == 0 ? "eco_fast" : "eco_slow"}]
    foreach name [dict keys $eco] {
      dict set session_of $name $session
    }
    lappend split_text "ECO FF and SS: hold cells of [file tail $odb] that [file tail $cts_odb] lacks,\
all to [dict get $labels $session] because the other session's log inserted none"
  } else {
    fail "both route ECO sessions inserted hold buffers, and without their edit lists (ECO_DIR) they cannot be told apart"
  }
  foreach name [dict keys $eco] {
    if {![dict exists $session_of $name]} {
      puts "FAIL $name is in neither route ECO edit list"
      incr failures
    }
  }
}

# connectivity
set buffer_masters [dict create]
foreach cell [get_lib_cells */*] {
  if {[$cell is_buffer]} {
    dict set buffer_masters [get_name $cell] 1
  }
}
proc is_buffer {inst} {
  dict exists $::buffer_masters [[$inst getMaster] getName]
}
proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)} [$master getName]]}
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# pin kinds: si, data, macro, output, logic (to be followed), other (endpoint of no listed kind)
proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  }
  if {![is_sequential $inst]} {
    return logic
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return other
  }
  if {$pin eq "SI"} {
    return si
  }
  if {$pin in {D SE}} {
    return data
  }
  return other
}

# sink pins through buffers and delay cells
proc sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list output [$bterm getName] NULL]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach next [output_nets $inst] {
        lappend found {*}[sinks $next]
      }
    } else {
      lappend found [list [pin_kind $iterm] [$inst getName]/[[$iterm getMTerm] getName] $iterm]
    }
  }
  return $found
}

# endpoints behind gates, through any combinational cell
proc cone {iterms} {
  set found {}
  set seen [dict create]
  set nets {}
  foreach iterm $iterms {
    lappend nets {*}[output_nets [$iterm getInst]]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach sink [sinks $net] {
      if {[lindex $sink 0] eq "logic"} {
        lappend nets {*}[output_nets [[lindex $sink 2] getInst]]
      } else {
        lappend found $sink
      }
    }
  }
  return $found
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
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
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

# classification
set kinds {hop data macro output head port}
set kind_labels {
  hop "scan hop (Q/QN to SI)" data "register D/SE" macro "register-file input" output "output port"
  head "port input, scan_in head (SI)" port "port input, other"
}
set buffer_counts [dict create]
set endpoints [dict create]
set through_logic 0
set widest {"" 0}
set unlisted [dict create]
foreach session $sessions {
  foreach kind $kinds {
    dict set buffer_counts $session $kind 0
    dict set endpoints $session $kind {}
  }
}
dict for {name session} $session_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set reached {}
  set gates {}
  foreach net [output_nets $inst] {
    foreach sink [sinks $net] {
      if {[lindex $sink 0] eq "logic"} {
        lappend gates [lindex $sink 2]
      } else {
        lappend reached $sink
      }
    }
  }
  if {[llength $reached] == 0 && [llength $gates] > 0} {
    set reached [cone $gates]
    incr through_logic
    if {[llength $reached] > [lindex $widest 1]} {
      set widest [list $name [llength $reached]]
    }
  }

  set port ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set port [origin [$iterm getNet]]
    }
  }
  set found [dict create]
  foreach sink $reached {
    lassign $sink pin_kind pin
    if {$pin_kind eq "other"} {
      dict set unlisted $pin 1
      continue
    }
    if {$port ne ""} {
      set kind [expr {$pin_kind eq "si" ? "head" : "port"}]
    } else {
      set kind [dict get {si hop data data macro macro output output} $pin_kind]
    }
    dict lappend found $kind $pin
    dict set endpoints $session $kind [dict merge [dict get $endpoints $session $kind] [dict create $pin 1]]
  }
  set chosen ""
  foreach kind $kinds {
    if {[dict exists $found $kind]} {
      set chosen $kind
      break
    }
  }
  if {$chosen eq ""} {
    puts "FAIL $name ([dict get $labels $session]) reaches no endpoint of a listed kind: [lmap sink $reached {lindex $sink 1}]"
    incr failures
    continue
  }
  dict set buffer_counts $session $chosen [expr {[dict get $buffer_counts $session $chosen] + 1}]
}

# table
puts "hold buffers of $odb, buffers/endpoints by endpoint kind and session"
set line [format "%-32s" "kind"]
foreach session $sessions {
  append line [format "%12s" [dict get $labels $session]]
}
puts "$line[format %12s all]"
foreach kind [concat $kinds total] {
  set line [format "%-32s" [expr {$kind eq "total" ? "total" : [dict get $kind_labels $kind]}]]
  set buffers 0
  set all [dict create]
  foreach session $sessions {
    set chosen [expr {$kind eq "total" ? $kinds : [list $kind]}]
    set count 0
    set pins [dict create]
    foreach each $chosen {
      incr count [dict get $buffer_counts $session $each]
      set pins [dict merge $pins [dict get $endpoints $session $each]]
    }
    append line [format "%12s" $count/[dict size $pins]]
    incr buffers $count
    set all [dict merge $all $pins]
  }
  puts "$line[format %12s $buffers/[dict size $all]]"
}
puts ""
foreach line $split_text {
  puts "split: $line"
}
puts "rule: a buffer is counted once, under port input when an input port drives its chain through\
buffers and delay cells, otherwise under the first of scan hop, register D/SE, register-file input\
and output port that it reaches through buffers and delay cells"
puts "rule: a buffer that reaches only gates is classified by the endpoints behind them ($through_logic buffers)"
puts "rule: the endpoint counts take every distinct endpoint that a session's buffers reach, under its own kind"
if {$through_logic > 0} {
  puts "note: [lindex $widest 0] reaches the most endpoints behind gates, [lindex $widest 1]"
}
if {[dict size $unlisted] > 0} {
  puts "note: [dict size $unlisted] endpoints of no listed kind are reached beside listed ones and not counted,\
such as [lindex [dict keys $unlisted] 0]"
}
if {[dict size $before] > 0} {
  puts "note: [dict size $before] hold cells of [file tail $pre_odb] are older than the tree stage and not counted"
}
if {!$routed} {
  puts "note: [file tail $odb] is the tree-stage database, so the route ECO sessions are not counted"
}

# against the logs
foreach session $sessions {
  set count 0
  dict for {name owner} $session_of {
    if {$owner eq $session && [dict exists $present $name]} {
      incr count
    }
  }
  set expected [dict get $inserted $session]
  set text [format "%s: %d hold buffers, %d inserted in %s (%d endpoints found violating there)" \
    [dict get $labels $session] $count $expected \
    [join [lmap path [dict get $session_logs $session] {file tail $path}] " and "] [dict get $violating $session]]
  if {$count == $expected} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
