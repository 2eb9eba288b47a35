source scripts/read_views.tcl
source scripts/read_netlist.tcl
read_sdc sdc/bisha_dpd_func.sdc

# generated clocks have no period until they are updated
sta::update_generated_clks

# divider gates
# the testbench watches the gate outputs that the generated clocks name, and expects them
# to rise on every second and every fourth clk_dpd edge
set root_period [get_property [get_clocks clk_dpd] period]
set probe [open $::env(PROBE) w]
puts $probe "module divider_probe;"
foreach {clock ratio} {clk_obs 2 clk_cfg 4} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "$clock has [llength $sources] source pins"
  }
  set iterm [sta::sta_to_db_pin [lindex $sources 0]]
  set gate [$iterm getInst]

  # a name read from Verilog keeps the escapes of its slashes
  set name [string map {\\ {}} [$gate getName]]
  set master [[$gate getMaster] getName]
  if {![string match ICG* $master]} {
    error "$clock starts at $name ($master), not at a clock gate"
  }
  set period [get_property [get_clocks $clock] period]
  if {abs($period - $ratio * $root_period) > 0.01} {
    error "$clock has a period of $period, not $ratio times $root_period"
  }
  puts "$clock: $name/[[$iterm getMTerm] getName] ($master), period $period"
  puts $probe "  wire $clock = fourstate_tb.dut.\\$name .[[$iterm getMTerm] getName];"
}
puts $probe "endmodule"
close $probe
