source scripts/read_views.tcl
foreach name {ODB SPEF LIBERTY EARLY_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ODB)
read_sdc scripts/views/model.sdc
read_spef $::env(SPEF)

write_timing_model -library_name bisha_dpd_$corner -cell_name bisha_dpd $::env(LIBERTY)

proc through_macro {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# ports whose worst paths pass a register file
# the arcs do not depend on port delays, so these are set only now, for the search
source scripts/views/ports.sdc
set estimated {}
set unreached {}
foreach port [concat $timed_inputs $timed_outputs] {
  set name [get_full_name $port]
  foreach side {max min} {
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    if {[llength $paths] == 0} {
      lappend unreached "$name ($side)"
    }
    foreach path $paths {
      if {[through_macro $path] && $name ni $estimated} {
        lappend estimated $name
      }
    }
  }
}
if {[llength $unreached] > 0} {
  error "no timed path at [join $unreached {, }]"
}

# early clock-to-output
# write_timing_model gives each output one arc, from the latest path, and OpenSTA uses only
# one of two parallel arcs. The early library has the same arcs, with the outputs' delays less
# the spread between the latest and the earliest path at the budgeted 10 fF, for min analysis.
set period [get_property [get_clocks clk_dpd] period]
set spread {}
foreach port $timed_outputs {
  foreach transition {rise fall} {
    set late [expr {$period - [get_property $port slack_max_$transition]}]
    set early [get_property $port slack_min_$transition]
    if {![string is double -strict $late] || ![string is double -strict $early] || $early > $late} {
      error "no clock-to-output range at [get_full_name $port] ($transition)"
    }
    dict set spread [get_full_name $port] $transition [expr {$late - $early}]
  }
}

set file [open $::env(LIBERTY)]
set late_lines [split [read $file] \n]
close $file
set early_lines {}
set pin ""
set table ""
set shifted {}
foreach line $late_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  }
  regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table
  if {[dict exists $spread $pin] && $table in {cell_rise cell_fall} &&
      [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head values tail]} {
    set shift [dict get $spread $pin [string range $table 5 end]]
    set values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] - $shift}]}]
    set line "$head[join $values {,}]$tail"
    dict set shifted $pin 1
  }
  lappend early_lines $line
}
if {[dict size $shifted] != [llength $timed_outputs]} {
  error "early delays for [dict size $shifted] of [llength $timed_outputs] outputs"
}

# notes in the libraries
set note "bisha_dpd, functional mode, corner $corner, from [file tail $::env(ODB)] and [file tail $::env(SPEF)],\
  without on-chip variation derates. Arcs are against clk_dpd at the pin and include the clock tree.\
  The register files have a typical view only, so any arc through them is an estimate"
if {[llength $estimated] == 0} {
  append note ". No port path passes a register file."
} else {
  append note ". Ports whose worst path passes a register file: [join [lsort -dictionary $estimated] {, }]."
}
set libraries [list $::env(LIBERTY) $late_lines bisha_dpd_$corner "Latest clock-to-output, for max analysis."]
lappend libraries $::env(EARLY_LIBERTY) $early_lines bisha_dpd_${corner}_early "Earliest clock-to-output, for min analysis."
foreach {name lines library text} $libraries {
  set content [join $lines \n]
  if {[regsub {comment\s*:\s*"[^"]*";} $content "comment : \"$note $text\";" content] != 1 ||
      [regsub {^library\s*\([^)]*\)} $content "library ($library)" content] != 1} {
    error "no library name or comment attribute in $::env(LIBERTY)"
  }
  set file [open $name w]
  puts -nonewline $file $content
  close $file
}
puts "[file tail $::env(LIBERTY)]: early delays on [dict size $shifted] outputs in [file tail $::env(EARLY_LIBERTY)],\
  [llength $estimated] ports with a path through a register file"
