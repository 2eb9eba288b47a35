# clk_dpd
create_clock -name clk_dpd -period 813.8 [get_ports clk_dpd]
set_clock_uncertainty -setup 25 [get_clocks clk_dpd]
set_clock_uncertainty -hold 10 [get_clocks clk_dpd]

# clk_obs and clk_cfg
# each divider gate passes one clk_dpd pulse in two or in four, so the divided clocks are high
# for half a clk_dpd period and are described by edges. The layout gives each divider gate a copy
# at every tap of the clock trunk (gate_cell_1 and on), all under the one clock.
set obs_gate_output [get_pins clocks/obs_gate/gate_cell*/GCLK]
set cfg_gate_output [get_pins clocks/cfg_gate/gate_cell*/GCLK]
create_generated_clock -name clk_obs -source [get_ports clk_dpd] -master_clock clk_dpd -edges {1 2 5} $obs_gate_output
create_generated_clock -name clk_cfg -source [get_ports clk_dpd] -master_clock clk_dpd -edges {1 2 9} $cfg_gate_output
set_clock_uncertainty -setup 50 [get_clocks clk_obs]
set_clock_uncertainty -hold 10 [get_clocks clk_obs]
set_clock_uncertainty -setup 100 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

source /opt/signoff/sdc.tcl

# input and output streams
set dpd_reference [at_mean_arrival clk_dpd]
set_input_delay {*}$dpd_reference -max 330 [get_ports {in_i[*] in_q[*] in_valid}]
set_input_delay {*}$dpd_reference -min 0 [get_ports {in_i[*] in_q[*] in_valid}]
set_output_delay {*}$dpd_reference -max 370 [get_ports {out_i[*] out_q[*] out_valid}]
set_output_delay {*}$dpd_reference -min 0 [get_ports {out_i[*] out_q[*] out_valid}]

# phase outputs
set_output_delay {*}$dpd_reference -max 370 [get_ports {obs_phase cfg_phase}]
set_output_delay {*}$dpd_reference -min 0 [get_ports {obs_phase cfg_phase}]

# feedback
set obs_reference [at_mean_arrival clk_obs]
set_input_delay {*}$obs_reference -max 815 [get_ports {fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid}]
set_input_delay {*}$obs_reference -min 0 [get_ports {fb_i0[*] fb_q0[*] fb_i1[*] fb_q1[*] fb_valid}]

# packet port
set cfg_reference [at_mean_arrival clk_cfg]
set_input_delay {*}$cfg_reference -max 1790 [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set_input_delay {*}$cfg_reference -min 0 [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set_output_delay {*}$cfg_reference -max 1790 [get_ports {pkt_out_data[*] pkt_out_valid pkt_in_ready}]
set_output_delay {*}$cfg_reference -min 0 [get_ports {pkt_out_data[*] pkt_out_valid pkt_in_ready}]

# configuration transfers
# the register file holds every configuration value for at least two clk_cfg cycles before an
# apply loads the shadows (assertion configuration_held in register_file)
set configuration [get_cells {packets/registers/tap_delay* packets/registers/bypass*
  packets/registers/mu_shift* packets/registers/loop_gain* packets/registers/comp_brk*
  packets/registers/comp_slope* packets/registers/comp_base*}]

# the actuator's transfer copy of bypass and tap delays loads at the apply edge, eight clk_dpd
# cycles after the values last changed (assertion in the held_check blocks of actuator_shadow).
# The compander's refresh path into the staging copy has no exception.
set actuator_held [get_cells dpd_path/shadow/held_*]
set_multicycle_path -setup 8 -end -from $configuration -to $actuator_held
# its hold check stays at the launch edge
set_multicycle_path -hold 7 -end -from $configuration -to $actuator_held

# the adaptation shadows load at the same edge, four clk_obs cycles after the values last changed,
# or after the pass that held the apply back, with writes to those registers held meanwhile
# (assertion source_held in adapt_shadow)
set adapt_shadows [get_cells {shadows/mu_shift* shadows/loop_gain* shadows/tap_delay* shadows/comp_brk*
  shadows/comp_slope* shadows/comp_base*}]
set_multicycle_path -setup 4 -end -from $configuration -to $adapt_shadows
# their hold check stays at the launch edge
set_multicycle_path -hold 3 -end -from $configuration -to $adapt_shadows
