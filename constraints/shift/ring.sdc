set ring_inputs [get_ports {ring_rst_n ring_si ring_shift ring_update ring_capture scan_in[8]}]
set ring_outputs [get_ports {ring_so scan_out[8]}]

set_input_delay {*}$ring_outside -max 3000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 3000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs
