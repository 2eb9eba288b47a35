# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

source /opt/signoff/sdc.tcl

# scan ports
set scan_reference [at_mean_arrival scan_clk]
set_input_delay {*}$scan_reference -max 4000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_reference -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$scan_reference -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_reference -min 0 [get_ports {scan_out[*]}]
