if {![file readable $::env(ODB)]} {
  error "$::env(ODB) cannot be read"
}
read_db $::env(ODB)

# taps, fill and decap have no signal pin and are not counted
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  error "$::env(ODB) has no standard cell"
}

set share [expr {100.0 * $slvt / $cells}]
set text [format "SLVT share %.2f%% (%d of %d standard cells, limit 28%%)" $share $slvt $cells]
if {$share <= 28.0} {
  puts "PASS $text"
} else {
  puts "FAIL $text"
  exit 1
}
