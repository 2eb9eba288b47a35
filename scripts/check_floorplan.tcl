foreach name {CHECK_ODB SYNTH_ODB MAX_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y CONFIG_TAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {CHECK_ODB SYNTH_ODB} {
  if {![file readable $::env($name)]} {
    error "$::env($name) cannot be read"
  }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc sdc/bisha_dpd_flow.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "pass $text"
}

# elaborated tap count
# 2 x TAPS gain banks and one 128x64 macro per two taps besides the capture buffer
set bank_count 0
set table_count 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46  { incr bank_count }
    fakeregfile_128x64 { incr table_count }
  }
}
set taps $::env(CONFIG_TAPS)
set text "$bank_count gain banks and $table_count 128x64 macros for TAPS = $taps"
if {$bank_count == 2 * $taps && $table_count == ($taps + 1) / 2 + 1} { pass $text } else { fail $text }

# starting utilization
# the synthesized netlist with each DFFHQN counted as its SDFH twin, over the placed core
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(SYNTH_ODB)
set cell_area 0.0
set macro_area 0.0
set swapped 0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]L?)$} [$master getName] -> size flavor]} {
    set master [$synth_db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    incr swapped
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set text [format "starting utilization %.2f%% (%d flops swapped, %.1f um2 cells, %.1f um2 macros, core %.2f x %.2f um)" \
  $utilization $swapped $cell_area $macro_area $core_width $core_height]
if {abs($utilization - 54.0) <= 0.5 && $swapped > 0} { pass $text } else { fail $text }

# aspect ratio
set aspect [expr {$core_width / $core_height}]
set text [format "core aspect %.3f : 1" $aspect]
if {abs($aspect - 4.0) <= 0.04} { pass $text } else { fail $text }

# macro keep-outs
# no row may reach into the halo around a macro, and once the cells are legal (CHECK_LEGAL=1)
# no cell may lie there either
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) == 1}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc in_keep_out {box macro} {
  upvar halo_x halo_x halo_y halo_y
  set keep [$macro getBBox]
  return [expr {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x \
                && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y}]
}
set intruders 0
foreach row [$block getRows] {
  foreach macro $macros {
    if {[in_keep_out [$row getBBox] $macro]} {
      incr intruders
      puts "  row [$row getName] reaches into the keep-out of [$macro getName]"
    }
  }
}
if {$legal} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    foreach macro $macros {
      if {[in_keep_out [$inst getBBox] $macro]} {
        incr intruders
        puts "  [$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
set text "[llength $macros] macros, $intruders [expr {$legal ? {rows and cells} : {rows}}] inside their keep-outs"
if {$intruders == 0 && [llength $macros] > 0} { pass $text } else { fail $text }

# macro orientation
# the pins are on the west edge in R0 and on the east edge in MY, and each pin edge must face
# a channel of at least 8 um before the next macro or the core edge
proc pin_edge {macro} {
  set box [$macro getBBox]
  switch [$macro getOrient] {
    R0 { return [list west [$box xMin]] }
    MY { return [list east [$box xMax]] }
    default { return [list none 0] }
  }
}
foreach macro $macros {
  lassign [pin_edge $macro] side edge
  set box [$macro getBBox]
  if {$side eq "none"} {
    fail "[$macro getName] has orientation [$macro getOrient], its pins face neither channel"
    continue
  }
  set room [expr {$side eq "west" ? $edge - [$core xMin] : [$core xMax] - $edge}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$side eq "west" && [$other_box xMax] <= $edge} {
      set room [expr {min($room, $edge - [$other_box xMax])}]
    } elseif {$side eq "east" && [$other_box xMin] >= $edge} {
      set room [expr {min($room, [$other_box xMin] - $edge)}]
    }
  }
  set text [format "%s pins face %s onto a %.1f um channel" [$macro getName] $side [um $room]]
  if {[um $room] >= 8.0} { pass $text } else { fail $text }
}

# bank pairs face each other
set banks [dict create]
foreach macro $macros {
  set name [$macro getName]
  if {[regexp {tap[^0-9/]*([0-9]+)} $name -> tap] && [regexp {(even|odd)} $name -> parity]} {
    dict set banks $tap $parity $macro
  }
}
dict for {tap pair} $banks {
  if {![dict exists $pair even] || ![dict exists $pair odd]} {
    fail "tap $tap lacks a bank"
    continue
  }
  lassign [pin_edge [dict get $pair even]] even_side even_edge
  lassign [pin_edge [dict get $pair odd]] odd_side odd_edge
  set text "tap $tap banks: even pins $even_side, odd pins $odd_side"
  if {$even_side eq "east" && $odd_side eq "west" && $even_edge < $odd_edge} { pass $text } else { fail $text }
}
if {[dict size $banks] == 0} {
  fail "no gain bank found"
}

# tap columns in tap order from west to east
set column_edges {}
foreach tap [lsort -integer [dict keys $banks]] {
  set xs {}
  dict for {parity macro} [dict get $banks $tap] {
    lappend xs [[$macro getBBox] xMin] [[$macro getBBox] xMax]
  }
  lappend column_edges [list $tap [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
set ordered 1
for {set index 1} {$index < [llength $column_edges]} {incr index} {
  if {[lindex $column_edges $index 1] <= [lindex $column_edges [expr {$index - 1}] 2]} {
    set ordered 0
  }
}
set text "[llength $column_edges] tap columns [expr {$ordered ? {in} : {out of}}] tap order"
if {$ordered} { pass $text } else { fail $text }

# register-file row
# capture buffer, then the master tables in index order, each flush with the north edge
set row {}
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "fakeregfile_128x64"} {
    lappend row [list [[$macro getBBox] xMin] [$macro getName] [[$macro getBBox] yMax]]
  }
}
set names {}
set flush 1
foreach entry [lsort -integer -index 0 $row] {
  lappend names [lindex $entry 1]
  if {[$core yMax] - [lindex $entry 2] > round(0.1 * $dbu)} {
    set flush 0
  }
}
set expected [lsort -dictionary [lrange $names 1 end]]
set text "register-file row from west: [join $names {, }]"
if {[regexp {capture} [lindex $names 0]] && [lrange $names 1 end] eq $expected && $flush} { pass $text } else { fail $text }

# pin sides
set sides {
  {^in_}                                        top
  {^out_}                                       bottom
  {^fb_}                                        bottom
  {^obs_phase$}                                 bottom
  {^pkt_}                                       right
  {^cfg_phase$}                                 right
  {^(clk_dpd|scan_clk|rst_n|test_mode|scan_en)$} left
  {^scan_(in|out)\[}                            left
}
set misplaced 0
set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set wanted ""
  foreach {pattern side} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } else {
    set side inside
  }
  if {$wanted eq "" || $side ne $wanted} {
    incr misplaced
    puts "  $name is on the $side edge, wanted [expr {$wanted eq {} ? {none} : $wanted}]"
  }
}
set text "$ports signal ports, $misplaced on the wrong edge"
if {$misplaced == 0 && $ports > 0} { pass $text } else { fail $text }

# output pins under the middle of the tap columns, beside the tap sum
if {[llength $column_edges] > 0} {
  set middle [expr {([lindex $column_edges 0 1] + [lindex $column_edges end 2]) / 2.0}]
  set far 0.0
  foreach bterm [$block getBTerms] {
    if {[regexp {^out_} [$bterm getName]]} {
      set box [$bterm getBBox]
      set far [expr {max($far, abs(([$box xMin] + [$box xMax]) / 2.0 - $middle))}]
    }
  }
  set text [format "out_* pins within %.1f um of the middle of the tap columns" [um $far]]
  if {[um $far] <= 15.5} { pass $text } else { fail $text }
}

# scan chains
source [file join [file dirname [info script]] scan_chain_checks.tcl]

# routing layers
# signals stop at M7, and M8 and M9 carry only the supplies
set text "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
if {$::env(MAX_ROUTING_LAYER) eq "M7"} { pass $text } else { fail $text }
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal && [$bterm getSigType] ni {POWER GROUND}} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
set upper_layers [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getRoutingLevel] <= $top_signal} {
        continue
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        fail "signal net [$net getName] has wires on [$layer getName]"
      }
      dict set upper_layers [$net getName] [$layer getName] 1
    }
  }
}
foreach net {VDD VSS} {
  set layers [expr {[dict exists $upper_layers $net] ? [lsort [dict keys [dict get $upper_layers $net]]] : {}}]
  set text "$net straps above M7 on {$layers}"
  if {$layers eq {M8 M9}} { pass $text } else { fail $text }
}

if {[llength $failures] > 0} {
  utl::error FLW 971 "[llength $failures] floorplan and scan checks failed."
}
puts "All floorplan and scan checks passed."
