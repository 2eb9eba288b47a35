# sta has no suppress_message
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source scripts/read_views.tcl
source scripts/views/port_rows.tcl
foreach name {NETLIST SPEF ROWS DERATED_ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

read_verilog $::env(NETLIST)
link_design bisha_dpd
read_sdc scripts/views/model.sdc
read_spef $::env(SPEF)

# parasitics on every driver that has a load
# the tree's dummy loads and the unused macro outputs drive nothing and have none
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $report \n] {
  if {![regexp {^\s*(\S+/\S+)\s*$} $line -> name]} {
    continue
  }
  incr unannotated
  set net [[get_pins $name] net]
  if {$net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 ||
                         [llength [get_ports -quiet -of_objects $net]] > 0)} {
    puts "loaded driver without parasitics: $name"
    incr loaded
  }
}
if {![regexp {Found (\d+) unannotated drivers} $report -> found] || $found != $unannotated} {
  error "cannot read the annotation report"
}
if {$loaded > 0} {
  error "$loaded loaded drivers without parasitics in [file tail $::env(SPEF)]"
}
puts "[file tail $::env(SPEF)]: every loaded driver annotated, $unannotated drivers without a load"

source scripts/views/ports.sdc
set listed [lmap port [concat $timed_inputs $timed_outputs $untimed_ports] {get_full_name $port}]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $listed} {
    error "port [get_full_name $port] is neither timed nor listed as untimed in scripts/views/ports.sdc"
  }
}
port_rows $::env(ROWS) "flat, [file tail $::env(NETLIST)] with [file tail $::env(SPEF)], corner $corner"

# the model has no derates, so these rows only show what they cost
read_sdc scripts/views/derates.sdc
port_rows $::env(DERATED_ROWS) "flat with derates, corner $corner"
