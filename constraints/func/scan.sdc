set_input_delay {*}$outside -max $reset_scan_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# chains 0 to 7 on clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max $reset_scan_budget $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $reset_scan_budget $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# chain 8 on ring_clk
set_input_delay {*}$ring_outside -max $reset_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max $reset_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[8]}]
