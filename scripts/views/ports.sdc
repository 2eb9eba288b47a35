# functional ports against clk_dpd at the pin
set timed_inputs [get_ports {in_i[*] in_q[*] in_valid fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid
  pkt_in_data[*] pkt_in_valid pkt_out_ready rst_n}]
set timed_outputs [get_ports {out_i[*] out_q[*] out_valid obs_phase cfg_phase pkt_out_data[*] pkt_out_valid
  pkt_in_ready}]
set untimed_ports [get_ports {clk_dpd scan_clk test_mode scan_en scan_in[*] scan_out[*]}]
set_input_delay 0 -clock clk_dpd $timed_inputs
set_output_delay 0 -clock clk_dpd $timed_outputs
