set_input_delay {*}$outside -max $reset_scan_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# the ring reset is a ring port and takes the ring's budget
set_input_delay {*}$ring_outside -max 2250 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
