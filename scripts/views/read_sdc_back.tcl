if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source scripts/read_views.tcl
foreach name {NETLIST SPEF SDC SLACK MODE SIGNOFF ODB_HASH} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# in the order of the session that wrote the copy
read_verilog $::env(NETLIST)
link_design bisha_dpd
read_spef $::env(SPEF)
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  puts $messages
  puts "FAIL [file tail $::env(SDC)] reads with messages"
  exit 1
}

# sign-off's figures, from its run on the same database
if {![file exists $::env(SIGNOFF)]} {
  puts "FAIL [file tail $::env(SDC)]: no sign-off report $::env(SIGNOFF) to compare with"
  exit 1
}
set file [open $::env(SIGNOFF)]
set report [read $file]
close $file
if {![regexp {"[^"]*6_final\.odb": "([0-9a-f]+)"} $report -> signed] || $signed ne $::env(ODB_HASH)} {
  puts "FAIL [file tail $::env(SDC)]: $::env(SIGNOFF) is not from the database the views were written from"
  exit 1
}
set signoff {}
foreach {side figure} {max setup min hold} {
  if {![regexp "\"${figure}_slack_$::env(MODE)_${corner}_ns\": (-?\[0-9.e-\]+)" $report -> slack]} {
    puts "FAIL [file tail $::env(SDC)]: $::env(SIGNOFF) has no $figure slack for $::env(MODE) at $corner"
    exit 1
  }
  dict set signoff $side [expr {$slack * 1000}]
}

# the worst slack must be the writer's and sign-off's
set file [open $::env(SLACK)]
set written [dict create {*}[read $file]]
close $file
foreach name {max min zero one} {
  if {![dict exists $written $name]} {
    error "$::env(SLACK): no $name line"
  }
}
set failures 0
foreach side {max min} {
  set read [worst_slack -$side]
  set signed [dict get $signoff $side]
  puts "[file tail $::env(SDC)]: worst $side slack [format %.3f $read] ps,\
    [format %.3f [dict get $written $side]] ps when written, [format %.3f $signed] ps at sign-off"
  if {abs($read - [dict get $written $side]) > 0.1} {
    puts "FAIL [file tail $::env(SDC)] gives a $side slack [format %.3f $read] ps,\
      not [format %.3f [dict get $written $side]] ps as written"
    incr failures
  }
  if {abs($read - $signed) > 0.1} {
    puts "FAIL [file tail $::env(SDC)] gives a $side slack [format %.3f $read] ps, not [format %.3f $signed] ps as at sign-off"
    incr failures
  }
}

# a case analysis lost in the copy can leave the worst slack as it was, so the constants are counted too
set constants {0 0 1 0}
foreach pin [get_pins -hierarchical *] {
  set value [sta::pin_sim_logic_value $pin]
  if {$value in {0 1}} {
    dict incr constants $value
  }
}
foreach {value name} {0 zero 1 one} {
  set read [dict get $constants $value]
  puts "[file tail $::env(SDC)]: $read pins held at $value, [dict get $written $name] when written"
  if {$read != [dict get $written $name]} {
    puts "FAIL [file tail $::env(SDC)] holds $read pins at $value, not [dict get $written $name] as written"
    incr failures
  }
}
if {$failures > 0} {
  exit 1
}
puts "PASS [file tail $::env(SDC)] read back"
