# functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# clk_dpd alone
# clk_obs and clk_cfg are left out, so that clk_dpd reaches their registers through the divider
# gates. write_timing_model writes no arc for a port whose clock is generated inside the block.
create_clock -name clk_dpd -period 813.8 [get_ports clk_dpd]
set_propagated_clock [get_clocks clk_dpd]

# loads
# no driving cell, because write_timing_model would count it into every arc from the clock port
set_load 10 [all_outputs]
