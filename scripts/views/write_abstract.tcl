foreach name {ODB LEF PINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

write_abstract_lef -bloat_occupied_layers $::env(LEF)

# obstructions on M1 to M8 only
# the tool also covers M9 and the threshold-voltage layers, and an obstruction over the whole of
# M9 would hide the supply pins from the chip grid that joins them
set file [open $::env(LEF)]
set lines [split [read $file] \n]
close $file
set kept {}
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in {M1 M2 M3 M4 M5 M6 M7 M8}}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set file [open $::env(LEF) w]
puts -nonewline $file [join $kept \n]
close $file

# pins by side and layer
# a pin belongs to the edge that its shape touches, and the supply straps to none
set pins [open $::env(PINS) w]
puts $pins "# [file tail $::env(ODB)], die [expr {[$die dx] / 1000.0}] x [expr {[$die dy] / 1000.0}] um"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side core
      if {[$box xMin] <= [$die xMin]} {
        set side west
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box yMax] >= [$die yMax]} {
        set side north
      }
      puts $pins [format "%s %s %s %s %.3f %.3f" [$bterm getName] [string tolower [$bterm getIoType]] $side \
        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    }
  }
}
close $pins
