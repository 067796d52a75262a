set_input_delay {*}$outside -max $decision_budget [get_ports dec_ready]
set_input_delay {*}$outside -min 0 [get_ports dec_ready]
set_output_delay {*}$outside -max $decision_budget [get_ports {dec_valid dec_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {dec_valid dec_data[*]}]
