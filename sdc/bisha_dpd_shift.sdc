# test_mode high selects scan_clk at the root mux and opens the divider gates
set_case_analysis 1 [get_ports test_mode]
# scan_en high shifts every chain
set_case_analysis 1 [get_ports scan_en]

source sdc/bisha_dpd_environment.sdc
source sdc/bisha_dpd_scan.sdc

# functional ports
# the tester holds the functional inputs still while it shifts
set_case_analysis 0 [get_ports {in_i[*] in_q[*] in_valid fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid \
  pkt_in_data[*] pkt_in_valid pkt_out_ready}]
# the functional outputs follow the shifting flops and are not strobed
set functional_outputs [get_ports {out_i[*] out_q[*] out_valid obs_phase cfg_phase pkt_out_data[*] pkt_out_valid \
  pkt_in_ready}]
set_output_delay {*}$scan_reference 0 $functional_outputs
set_false_path -to $functional_outputs
