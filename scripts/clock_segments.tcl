if {![info exists ::env(PARASITICS_FILE)] || ![file readable $::env(PARASITICS_FILE)]} {
  error "PARASITICS_FILE, the configuration's wire estimate, is not set or cannot be read"
}
source scripts/read_views.tcl
if {![file readable $::env(ODB)]} {
  error "$::env(ODB) cannot be read"
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc sdc/bisha_dpd_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from [file tail $::env(SPEF)]"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $::env(PARASITICS_FILE)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "corner $corner, parasitics $parasitics, late arrivals and slews of the rising edge in ps"

# latest flop per clock
# a register behind a divider gate carries clk_dpd as well, so it counts for its divided clock only
proc domain_of {pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set domain clk_dpd
  foreach divided {clk_obs clk_cfg} {
    if {$divided in $clocks} {
      set domain $divided
    }
  }
  return $domain
}

sta::find_timing
set latest [dict create]
set flops [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set domain [domain_of $pin]
  set arrival [get_property $pin arrival_max_rise]
  dict incr flops $domain
  if {![dict exists $latest $domain] || $arrival > [lindex [dict get $latest $domain] 1]} {
    dict set latest $domain [list $pin $arrival]
  }
}

# whole clock, register-file clock pins included
# all_registers lists only the read clock of a register file, so both pins are found by name
set whole [dict create]
dict for {domain entry} $latest {
  dict set whole $domain [list [get_full_name [lindex $entry 0]] [lindex $entry 1] [dict get $flops $domain]]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
      if {[sta::sta_to_db_pin $pin] ne $iterm || [llength [get_property $pin clocks]] == 0} {
        continue
      }
      set domain [domain_of $pin]
      set arrival [get_property $pin arrival_max_rise]
      lassign [dict get $whole $domain] sink insertion count
      if {$arrival > $insertion} {
        set sink [get_full_name $pin]
        set insertion $arrival
      }
      dict set whole $domain [list $sink $insertion [expr {$count + 1}]]
    }
  }
}

# pins of an instance are looked up by name, and bus brackets in instance names must be escaped
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc segment_of {name master} {
  if {[string match clocks/root_mux* $name]} {
    return "port and root mux"
  }
  if {[string match clocks/trunk_* $name]} {
    return trunk
  }
  if {[string match clocks/obs_gate/* $name] || [string match clocks/cfg_gate/* $name]} {
    return "divider copy"
  }
  if {[string match ICG* $master]} {
    return "unit gate"
  }
  if {[string match clocks/group_* $name] || [string match clkbuf_0_* $name]} {
    return "group root"
  }
  return "local tree"
}

# walk back from the flop
# the clock input of a cell is the one with a clock and the latest arrival, which passes over the
# enables of the gates and the unselected input of the root mux
proc walk {sink} {
  set stages {}
  set iterm [sta::sta_to_db_pin $sink]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      return [list [$port getName] $stages]
    }
    set inst [$driver getInst]
    set input NULL
    set input_arrival -1e9
    foreach candidate [$inst getITerms] {
      if {![$candidate isInputSignal] || [$candidate getNet] eq "NULL"} {
        continue
      }
      set pin [sta_pin $candidate]
      if {[llength [get_property $pin clocks]] == 0} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival > $input_arrival} {
        set input $candidate
        set input_arrival $arrival
      }
    }
    if {$input eq "NULL"} {
      error "no clock input on [$inst getName]"
    }
    set in_pin [sta_pin $input]
    set out_pin [sta_pin $driver]
    set stages [linsert $stages 0 [list [$inst getName] [[$input getMTerm] getName] [[$inst getMaster] getName] \
      [get_property $in_pin arrival_max_rise] [get_property $in_pin slew_max_rise] \
      [get_property $out_pin arrival_max_rise] [get_property $out_pin slew_max_rise]]]
    set iterm $input
    if {[llength $stages] > 40} {
      error "no port within 40 cells of [get_full_name $sink]"
    }
  }
}

set segments {"port and root mux" trunk "divider copy" "unit gate" "group root" "local tree"}
proc report_path {clock kind sink insertion} {
  lassign [walk $sink] port stages
  set sink_slew [get_property $sink slew_max_rise]
  puts [format "\n%s %s flop %s at %.1f, slew %.1f, from port %s" \
    $clock $kind [get_full_name $sink] $insertion $sink_slew $port]

  # each cell carries its own delay and the wire it drives
  puts [format "  %-48s %-22s %-18s %7s %6s %7s %6s %6s %6s" \
    "cell input" master segment "in" slew out slew cell wire]
  set cell_sum [dict create]
  set wire_sum [dict create]
  for {set index 0} {$index < [llength $stages]} {incr index} {
    lassign [lindex $stages $index] name pin master in_arrival in_slew out_arrival out_slew
    set next [expr {$index + 1 < [llength $stages] ? [lindex $stages $index+1 3] : $insertion}]
    set segment [segment_of $name $master]
    set cell [expr {$out_arrival - $in_arrival}]
    set wire [expr {$next - $out_arrival}]
    # the port's drive and wire go with the first cell
    if {$index == 0} {
      set cell [expr {$cell + $in_arrival}]
    }
    if {![dict exists $cell_sum $segment]} {
      dict set cell_sum $segment 0.0
      dict set wire_sum $segment 0.0
    }
    dict set cell_sum $segment [expr {[dict get $cell_sum $segment] + $cell}]
    dict set wire_sum $segment [expr {[dict get $wire_sum $segment] + $wire}]
    puts [format "  %-48s %-22s %-18s %7.1f %6.1f %7.1f %6.1f %6.1f %6.1f" \
      $name/$pin $master $segment $in_arrival $in_slew $out_arrival $out_slew $cell $wire]
  }

  puts [format "  %-18s %6s %6s %6s" segment cells wires total]
  set total 0.0
  foreach segment $::segments {
    if {![dict exists $cell_sum $segment]} {
      continue
    }
    set cells [dict get $cell_sum $segment]
    set wires [dict get $wire_sum $segment]
    set total [expr {$total + $cells + $wires}]
    puts [format "  %-18s %6.1f %6.1f %6.1f" $segment $cells $wires [expr {$cells + $wires}]]
  }
  puts [format "  %-18s %6s %6s %6.1f" total "" "" $total]
}

foreach clock {clk_dpd clk_obs clk_cfg} {
  if {![dict exists $latest $clock]} {
    puts "$clock reaches no flop"
    continue
  }
  lassign [dict get $whole $clock] sink insertion count
  puts [format "\n%s whole clock at %.1f, latest of %d sinks %s" $clock $insertion $count $sink]
  report_path $clock latest {*}[dict get $latest $clock]
}

# registers named in FOLLOW are walked as well, to time one path on several databases
if {[info exists ::env(FOLLOW)]} {
  foreach name $::env(FOLLOW) {
    set sink [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $sink] != 1} {
      error "FOLLOW names no single pin $name"
    }
    report_path [domain_of $sink] followed $sink [get_property $sink arrival_max_rise]
  }
}
