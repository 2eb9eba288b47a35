# the chains need connectivity and the clock definitions only, so one corner does
set ::env(CORNER) SS
source scripts/read_views.tcl
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL routed database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}] cannot be read"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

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

# the functional constraints name every divider gate copy as a source of its divided clock
read_sdc sdc/bisha_dpd_func.sdc
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

proc pass {text} {
  puts "PASS $text"
}

source [file join [file dirname [info script]] scan_chain_checks.tcl]

if {[llength $failures] > 0} {
  puts "FAIL [llength $failures] scan chain checks failed on [file tail $::env(ODB)]"
  exit 1
}
puts "PASS scan chains of [file tail $::env(ODB)]"
