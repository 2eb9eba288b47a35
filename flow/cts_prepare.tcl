# register-file clock pins
# the tree builder gives the register files a tree of their own, clocked well ahead of the
# registers, so their clock pins leave the tree here and cts.tcl hangs them on it again
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {rclk wclk} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 951 "Took [llength $::macro_clock_pins] register-file clock pins off the clock nets."
