if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
source scripts/views/port_rows.tcl
foreach name {LIBERTY EARLY_LIBERTY NETLIST WRAPPER ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_liberty -max $::env(LIBERTY)
read_liberty -min $::env(EARLY_LIBERTY)

# wrapper with the block's ports, taken from the netlist
set file [open $::env(NETLIST)]
set declarations {}
set names {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[llength $names] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $file
if {[llength $names] == 0} {
  error "no port declarations in $::env(NETLIST)"
}
set file [open $::env(WRAPPER) w]
puts $file "module bisha_dpd_top ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  bisha_dpd block ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $::env(WRAPPER)
link_design bisha_dpd_top
read_sdc scripts/views/model.sdc
source scripts/views/ports.sdc
port_rows $::env(ROWS) "model, [file tail $::env(LIBERTY)] and [file tail $::env(EARLY_LIBERTY)] in a wrapper"
