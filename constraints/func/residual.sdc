set_input_delay {*}$outside -max $residual_budget [get_ports {res_valid res_hdr res_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {res_valid res_hdr res_data[*]}]
set_output_delay {*}$outside -max $residual_budget [get_ports res_ready]
set_output_delay {*}$outside -min 0 [get_ports res_ready]
