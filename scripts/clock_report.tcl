if {![info exists ::env(PARASITICS_FILE)] || ![file readable $::env(PARASITICS_FILE)]} {
  error "PARASITICS_FILE, the configuration's wire estimate, is not set or cannot be read"
}
source scripts/read_views.tcl
if {![file readable $::env(ODB)]} {
  error "$::env(ODB) cannot be read"
}
read_db $::env(ODB)

# tap count
# a database keeps no parameter, so TAPS is read from its register files, 2 * TAPS of 32x46 and
# (TAPS + 1) / 2 + 1 of 128x64
if {![info exists ::env(CONFIG_TAPS)] || $::env(CONFIG_TAPS) eq ""} {
  puts "FAIL CONFIG_TAPS is not set"
  exit 1
}
set taps $::env(CONFIG_TAPS)
if {![regexp {^[1-9][0-9]*$} $taps]} {
  puts "FAIL CONFIG_TAPS $taps is not a tap count"
  exit 1
}
set macro_counts [dict create fakeregfile_32x46 0 fakeregfile_128x64 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_counts $master]} {
    dict incr macro_counts $master
  }
}
set wanted [list [expr {2 * $taps}] [expr {($taps + 1) / 2 + 1}]]
set text "[dict get $macro_counts fakeregfile_32x46] fakeregfile_32x46 and\
[dict get $macro_counts fakeregfile_128x64] fakeregfile_128x64"
if {[dict values $macro_counts] ne $wanted} {
  puts "FAIL [file tail $::env(ODB)] is not TAPS $taps: $text, where TAPS $taps has [join $wanted { and }]"
  exit 1
}
puts "PASS [file tail $::env(ODB)] is TAPS $taps: $text, as configured"

# tree
# a leaf net of a built tree drives a few dozen flops, and without a tree the root buffer
# and the gates drive thousands, so a clock net with more than 100 flops means no tree
set flops_on [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict incr flops_on [$net getName]
    }
  }
}
dict for {net count} $flops_on {
  if {$count > 100} {
    puts "FAIL no clock tree: $net drives $count flops"
    exit 1
  }
}

set ::clock_tree_built 1
read_sdc sdc/bisha_dpd_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "from [file tail $::env(SPEF)]"
} else {
  set ::env(PLATFORM_DIR) $platform
  source $::env(PARASITICS_FILE)
  if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_route"} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global route"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
}
puts "corner $corner, parasitics $parasitics, late arrivals of the rising edge in ps"

# arrivals per domain
# timing is updated first, because openroad crashes on an arrival read before it
sta::find_timing
set arrivals [dict create clk_dpd {} clk_obs {} clk_cfg {}]
set places [dict create clk_dpd {} clk_obs {} clk_cfg {}]
set latest_sink [dict create clk_dpd {0 ""} clk_obs {0 ""} clk_cfg {0 ""}]
set pin_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set arrival [get_property $pin arrival_max_rise]
  dict set pin_arrival [get_full_name $pin] $arrival
  foreach clock [lmap clock [get_property $pin clocks] {get_name $clock}] {
    dict lappend arrivals $clock $arrival
    dict lappend places $clock [list $x $y $arrival]
    if {$arrival > [lindex [dict get $latest_sink $clock] 0]} {
      dict set latest_sink $clock [list $arrival [get_full_name $pin]]
    }
  }
}

set failures 0

# register-file clock pins
# all_registers lists only the read clock of a register file, so both pins are found by name
set macro_pins {}
set macro_arrivals [dict create clk_dpd {} clk_obs {} clk_cfg {}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk}} {
      continue
    }
    set pin ""
    if {[$iterm getNet] ne "NULL"} {
      foreach candidate [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
        if {[sta::sta_to_db_pin $candidate] eq $iterm} {
          set pin $candidate
        }
      }
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    if {$pin eq "" || [llength [get_property $pin clocks]] == 0} {
      puts "FAIL $name has no clock"
      incr failures
      continue
    }
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set arrival [get_property $pin arrival_max_rise]
    dict set pin_arrival [get_full_name $pin] $arrival
    lappend macro_pins [list $name $iterm $clock $arrival]
    dict lappend macro_arrivals $clock $arrival
    if {$arrival > [lindex [dict get $latest_sink $clock] 0]} {
      dict set latest_sink $clock [list $arrival $name]
    }
  }
}

# insertion limits of the configuration, clk_dpd, clk_obs and clk_cfg
if {![info exists ::env(CLOCK_LIMITS)] || [llength $::env(CLOCK_LIMITS)] != 3} {
  puts "FAIL CLOCK_LIMITS does not give three insertion limits"
  exit 1
}
foreach clock {clk_dpd clk_obs clk_cfg} insertion_limit $::env(CLOCK_LIMITS) {
  set times [dict get $arrivals $clock]
  if {[llength $times] == 0} {
    puts "FAIL $clock reaches no flop"
    incr failures
    continue
  }
  set latest [tcl::mathfunc::max {*}$times]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$times]}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # insertion counts the register-file pins too, skew and mean the flops only
  lassign [dict get $latest_sink $clock] insertion last
  set sinks [expr {[llength $times] + [llength [dict get $macro_arrivals $clock]]}]
  set text [format "%s insertion %.1f at %s (limit %d), skew %.1f (limit 80), mean %.1f, %d flops, %d sinks" \
    $clock $insertion $last $insertion_limit $skew $mean [llength $times] $sinks]
  if {$insertion <= $insertion_limit && $skew <= 80.0} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# clock-gate pins, which end the gating checks of crossing enables
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  foreach candidate [get_pins -of_objects [get_nets [[$iterm getNet] getName]]] {
    if {[sta::sta_to_db_pin $candidate] eq $iterm} {
      dict set pin_arrival [get_full_name $candidate] [get_property $candidate arrival_max_rise]
    }
  }
}

# tree offset on crossing paths
# the logic budgets of the clock pairs take each crossing's worst setup path with its launch clock
# at most this much later than its capture clock, at the late arrivals that insertion counts
set offset_limits {
  clk_dpd>clk_obs 20 clk_dpd>clk_cfg 20 clk_obs>clk_dpd 80 clk_obs>clk_cfg 40
  clk_cfg>clk_dpd 60 clk_cfg>clk_obs 140
}
dict for {pair limit} $offset_limits {
  lassign [split $pair >] launch capture
  set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL no timed path from $launch to $capture"
    incr failures
    continue
  }
  # arrivals are read before the path search, because openroad crashes on one read after it
  set largest -1e9
  set worst ""
  set missing {}
  foreach path $paths {
    set pins [[$path path] pins]
    set start [get_full_name [lindex $pins [expr {[lsearch -exact $pins [get_property $path startpoint]] + 1}]]]
    set end [get_full_name [[$path target_clk_path] pin]]
    if {![dict exists $pin_arrival $start] || ![dict exists $pin_arrival $end]} {
      lappend missing "$start to $end"
      continue
    }
    set offset [expr {[dict get $pin_arrival $start] - [dict get $pin_arrival $end]}]
    if {$offset > $largest} {
      set largest $offset
      set worst "$start to $end"
    }
  }
  if {[llength $missing] > 0} {
    puts "FAIL $launch to $capture: no clock arrival at [llength $missing] crossing paths, such as [lindex $missing 0]"
    incr failures
    continue
  }
  set text [format "%s to %s: launch clock at most %.1f after the capture clock on %d crossing endpoints, at %s (limit %d)" \
    $launch $capture $largest [llength $paths] $worst $limit]
  if {$largest <= $limit} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# register-file leads
# each pin against the flops of its clock within 30 um, in the window that the paths of every
# pin allow at both corners
lassign [dict get {SS {10 150} FF {10 150}} $corner] lead_min lead_max
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach entry $macro_pins {
  lassign $entry name iterm clock arrival
  lassign [$iterm getAvgXY] found px py
  set nearby {}
  foreach place [dict get $places $clock] {
    lassign $place fx fy farrival
    if {abs($fx - $px) + abs($fy - $py) < 30 * $dbu} {
      lappend nearby $farrival
    }
  }
  if {[llength $nearby] == 0} {
    puts "FAIL $name: no $clock flop within 30 um"
    incr failures
    continue
  }
  set lead [expr {[tcl::mathop::+ {*}$nearby] / [llength $nearby] - $arrival}]
  set text [format "%s (%s) arrives %.1f, %.1f ahead of %d flops within 30 um (limit %d to %d at %s)" \
    $name $clock $arrival $lead [llength $nearby] $lead_min $lead_max $corner]
  if {$lead >= $lead_min && $lead <= $lead_max} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

if {$failures > 0} {
  exit 1
}
