# test_mode low selects clk_dpd at the root mux and leaves the divider gates to their enables
set_case_analysis 0 [get_ports test_mode]
# scan_en low makes every scan flop capture its functional input
set_case_analysis 0 [get_ports scan_en]
# the tester holds the scan inputs low outside test
set_case_analysis 0 [get_ports {scan_in[*]}]

source sdc/bisha_dpd_environment.sdc
source sdc/bisha_dpd_functional.sdc

# scan outputs
# the last flop of each chain also drives a scan output, which no one strobes outside test
set_output_delay {*}$dpd_reference 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]
