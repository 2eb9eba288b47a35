# the chains need connectivity and the clock definitions only, so one corner does
set ::env(CORNER) SS
source scripts/read_views.tcl
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL routed database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB not set)}}] cannot be read"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]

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
