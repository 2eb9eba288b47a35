source scripts/read_views.tcl
foreach name {ODB SPEF MODE SDC SLACK HELD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}

# as at sign-off: parasitics first, then the committed constraints after the tree
read_db $::env(ODB)
read_spef $::env(SPEF)

# clock gates held open
# OpenSTA passes no rising edge through a kit ICG whose ENA or SE is held at 1, and leaves the
# registers behind it untimed and out of the mean arrival. Sign-off times them, so those pins are
# set unknown. OpenSTA then warns (STA-1521) that the mode's constant differs there.
set file [open $::env(HELD)]
set held [string trim [read $file]]
close $file
if {$held ne ""} {
  set_logic_dc [get_pins $held]
}

set ::clock_tree_built 1
read_sdc sdc/bisha_dpd_$mode.sdc

# the helper and the sourced files are resolved, so that the copy stands alone
write_sdc -no_timestamp $::env(SDC).body
set body [open $::env(SDC).body]
set file [open $::env(SDC) w]
puts $file "# bisha_dpd, mode $mode, corner $corner, from sdc/bisha_dpd_$mode.sdc on [file tail $::env(ODB)]"
puts $file "# with [file tail $::env(SPEF)]; the reference pins are the registers nearest each clock's mean arrival"
if {$held ne ""} {
  puts $file "# set_logic_dc on clock gates held open by the mode, because OpenSTA passes no rising edge through them"
}
fcopy $body $file
close $body
close $file
file delete $::env(SDC).body

# worst slack and constant pins, for the read-back
set constants {0 0 1 0}
foreach pin [get_pins -hierarchical *] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    dict incr constants $value
  }
}
set slack [open $::env(SLACK) w]
foreach side {max min} {
  puts $slack "$side [format %.3f [worst_slack -$side]]"
}
puts $slack "zero [dict get $constants 0]"
puts $slack "one [dict get $constants 1]"
close $slack
