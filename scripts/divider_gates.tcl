source scripts/read_views.tcl
source scripts/read_netlist.tcl
read_sdc sdc/bisha_dpd_func.sdc

# generated clocks have no period until they are updated
sta::update_generated_clks

# divider gates
# the testbench watches the first gate output that each generated clock names, and expects it
# to rise on every second and every fourth clk_dpd edge; the layout's copies of a divider gate
# must follow it exactly, which the probe reports as an error otherwise
set root_period [get_property [get_clocks clk_dpd] period]
set probe [open $::env(PROBE) w]
puts $probe "module divider_probe;"
foreach {clock ratio} {clk_obs 2 clk_cfg 4} {
  set period [get_property [get_clocks $clock] period]
  if {abs($period - $ratio * $root_period) > 0.01} {
    error "$clock has a period of $period, not $ratio times $root_period"
  }
  set outputs {}
  foreach source [get_property [get_clocks $clock] sources] {
    set iterm [sta::sta_to_db_pin $source]
    set gate [$iterm getInst]

    # a name read from Verilog keeps the escapes of its slashes
    set name [string map {\\ {}} [$gate getName]]
    set master [[$gate getMaster] getName]
    if {![string match ICG* $master]} {
      error "$clock starts at $name ($master), not at a clock gate"
    }
    puts "$clock: $name/[[$iterm getMTerm] getName] ($master), period $period"
    lappend outputs "fourstate_tb.dut.\\$name .[[$iterm getMTerm] getName]"
  }
  puts $probe "  wire $clock = [lindex $outputs 0];"
  if {[llength $outputs] > 1} {
    set copies [join $outputs ", "]
    puts $probe "  always @($clock) #0.1 if (\{$copies\} !== \{[llength $outputs]\{$clock\}\})"
    puts $probe "    \$display(\"ERROR $clock copies differ at %t\", \$time);"
  }
}
puts $probe "endmodule"
close $probe
