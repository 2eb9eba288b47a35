source scripts/read_views.tcl
foreach name {ODB SPEF MODE SDC SLACK} {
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
set ::clock_tree_built 1
read_sdc sdc/bisha_dpd_$mode.sdc

# the helper and the sourced files are resolved, so that the copy stands alone
write_sdc -no_timestamp $::env(SDC).body
set body [open $::env(SDC).body]
set file [open $::env(SDC) w]
puts $file "# bisha_dpd, mode $mode, corner $corner, from sdc/bisha_dpd_$mode.sdc on [file tail $::env(ODB)]"
puts $file "# with [file tail $::env(SPEF)]; the reference pins are the registers nearest each clock's mean arrival"
fcopy $body $file
close $body
close $file
file delete $::env(SDC).body

# worst slack, for the read-back
set slack [open $::env(SLACK) w]
foreach side {max min} {
  puts $slack "$side [format %.2f [worst_slack -$side]]"
}
close $slack
