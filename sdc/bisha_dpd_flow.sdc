source sdc/bisha_dpd_environment.sdc
source sdc/bisha_dpd_functional.sdc
source sdc/bisha_dpd_scan.sdc

# test_mode and scan_en are left free here, so that shift paths are repaired for hold as well

# scan_clk behind the divider gates
# the divided clocks stop scan_clk at the gates, so it gets a copy there
# the copies wait until the tree is built, because two clocks on one pin stop the tree builder (CTS-0114)
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name scan_clk_obs -add -combinational -master_clock scan_clk \
    -source [get_ports scan_clk] $obs_gate_output
  create_generated_clock -name scan_clk_cfg -add -combinational -master_clock scan_clk \
    -source [get_ports scan_clk] $cfg_gate_output
}

# functional and scan clocks share the root through the clock mux
set_clock_groups -name clock_mux -logically_exclusive \
  -group [get_clocks {clk_dpd clk_obs clk_cfg}] -group [get_clocks scan_clk*]

# test_mode is static, so the tester's budget against scan_clk is enough, and its paths through
# the reset gating never meet a functional clock
set_input_delay {*}$scan_reference -max 4000 [get_ports test_mode]
set_input_delay {*}$scan_reference -min 0 [get_ports test_mode]
