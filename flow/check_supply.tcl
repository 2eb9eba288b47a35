# supply check
# every instance must have both supply pins on a supply net, and the grid must reach every fixed
# instance and its block pins
# placed cells join the rails only once they are legal, so the grid check leaves them out
set block [ord::get_db_block]
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        utl::warn FLW 911 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected."
      }
    }
  }
}
if {$open_pins > 0} {
  utl::error FLW 912 "$open_pins supply pins are not connected."
}

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
