# inputs
foreach name {ROUTED_ODB IMAGE_DIR} {
  if {![info exists ::env($name)]} {
    error "routed_image: $name is not set"
  }
}
if {![file exists $::env(ROUTED_ODB)]} {
  error "routed_image: $::env(ROUTED_ODB) does not exist"
}
file mkdir $::env(IMAGE_DIR)
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]

# clock nets
# the sink nets count too, so that a net left untyped by the clock tree still shows
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getId] 1
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set clock_nets [$net getId] 1
    }
  }
}

proc on_clock {iterm} {
  global clock_nets
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [dict exists $clock_nets [$net getId]]}]
}

# cells by unit and clock role
# a buffer or inverter on a clock net with nothing on its output is a load that the clock tree
# added for balance, so it is drawn with the tree rather than as logic
set clock_drivers [dict create]
set cells [open $::env(IMAGE_DIR)/routed_cells.txt w]
set macros [open $::env(IMAGE_DIR)/routed_macros.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  set unit [lindex [split [$inst getName] /] 0]
  if {[$master isBlock]} {
    puts $macros "$unit [$inst getName] $corners"
    continue
  }

  set drives_clock 0
  set reads_clock 0
  set drives_anything 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        set drives_anything 1
      }
      if {[on_clock $iterm]} {
        set drives_clock 1
      }
    } elseif {[$iterm isInputSignal] && [on_clock $iterm]} {
      set reads_clock 1
    }
  }
  set buffer [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
  if {$drives_clock} {
    set role [expr {$buffer ? "clock_buffer" : "clock_gate"}]
    dict set clock_drivers [$inst getId] 1
  } elseif {$reads_clock && $buffer && !$drives_anything} {
    set role clock_load
  } else {
    set role cell
  }
  puts $cells "$unit $role $corners"
}
close $cells
close $macros

# unit driving a net
# repair buffers carry flat names, so the search goes back through them to the first cell of a unit
proc driver_unit {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string first / $name] >= 0} {
      return [lindex [split $name /] 0]
    }
    if {$depth < 30 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver_unit [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return other
  }
  return other
}

# clock nets from their global-route guides
# before detailed routing a net has guides only, so each guide is drawn as a line along its layer
# through the middle of the guide; signal nets are left out
set wires [open $::env(IMAGE_DIR)/routed_wires.txt w]
foreach net [$block getNets] {
  if {![dict exists $clock_nets [$net getId]]} {
    continue
  }
  set kind clock
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $clock_drivers [[$iterm getInst] getId]]} {
      set kind clock_trunk
      break
    }
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [$guide getLayer]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      puts $wires "$kind [$layer getName] [$box xMin] [expr {$middle_y - 10}] [$box xMax] [expr {$middle_y + 10}]"
    } else {
      puts $wires "$kind [$layer getName] [expr {$middle_x - 10}] [$box yMin] [expr {$middle_x + 10}] [$box yMax]"
    }
  }
}
close $wires

set die [$block getDieArea]
set outline [open $::env(IMAGE_DIR)/routed_die.txt w]
puts $outline "[$block getDbUnitsPerMicron] [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
close $outline
