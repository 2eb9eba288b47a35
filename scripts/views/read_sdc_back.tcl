if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source scripts/read_views.tcl
foreach name {NETLIST SPEF SDC SLACK} {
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

# the worst slack must be the writer's
set file [open $::env(SLACK)]
set failures 0
foreach side {max min} {
  if {[gets $file line] < 0 || ![regexp "^$side (-?\[0-9.\]+)$" $line -> written]} {
    error "$::env(SLACK): no $side slack"
  }
  set read [worst_slack -$side]
  puts "[file tail $::env(SDC)]: worst $side slack [format %.2f $read] ps, [format %.2f $written] ps when written"
  if {abs($read - $written) > 0.1} {
    puts "FAIL [file tail $::env(SDC)] gives a $side slack [format %.2f $read] ps, not [format %.2f $written] ps"
    incr failures
  }
}
close $file
if {$failures > 0} {
  exit 1
}
puts "PASS [file tail $::env(SDC)] read back"
