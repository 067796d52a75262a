set_input_delay {*}$ring_outside -max 2250 [get_ports {ring_si ring_shift ring_update ring_capture}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_si ring_shift ring_update ring_capture}]
set_output_delay {*}$ring_outside -max 2250 [get_ports ring_so]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_so]
