set update_request [get_cells {u_ring.upd_req$*}]
set capture_request [get_cells {u_ring.cap_req$*}]
set update_acknowledge [get_cells {u_ring_core.upd_ack$*}]
set capture_acknowledge [get_cells {u_ring_core.cap_ack$*}]
set request_stages [get_pins {u_ring_core.u_upd_req_sync.stage1$*/D u_ring_core.u_cap_req_sync.stage1$*/D}]
set acknowledge_stages [get_pins {u_ring.u_upd_ack_sync.stage1$*/D u_ring.u_cap_ack_sync.stage1$*/D}]
set shadow [get_cells {u_ring.shadow[*}]
set hold [get_cells {u_ring_core.hold[*}]

# each ring request is a level that only the core's two-flop synchronizer
# samples, so one clk cycle bounds its path into the core
set_max_delay $clk_period -ignore_clock_latency -from [concat $update_request $capture_request] -to $request_stages
# the synchronizer resolves a level sampled at any phase, so no hold applies
set_false_path -hold -from [concat $update_request $capture_request] -to $request_stages

# each core acknowledge is a level that only the ring's two-flop synchronizer
# samples, and one clk cycle bounds it alike
set_max_delay $clk_period -ignore_clock_latency -from [concat $update_acknowledge $capture_acknowledge] -to $acknowledge_stages
# the synchronizer resolves a level sampled at any phase, so no hold applies
set_false_path -hold -from [concat $update_acknowledge $capture_acknowledge] -to $acknowledge_stages

# the shadow is still for at least two clk cycles before the synchronized
# update request opens the configuration gate, so one clk cycle bounds its
# paths into the active configuration
set_max_delay $clk_period -ignore_clock_latency -from $shadow -to [get_clocks clk]
# the shadow does not change while the configuration gate is open
set_false_path -hold -from $shadow -to [get_clocks clk]

# the hold register is still for at least two ring_clk cycles before the
# synchronized capture acknowledge loads the chain, so one clk cycle bounds its
# paths into the chain's status part
set_max_delay $clk_period -ignore_clock_latency -from $hold -to [get_clocks ring_clk]
# the hold register does not change while the chain loads from it
set_false_path -hold -from $hold -to [get_clocks ring_clk]
