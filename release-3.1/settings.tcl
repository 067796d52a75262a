# release 3.1: release 3.0's settings in release 3.0's outline
source release-3.0/settings.tcl

# floorplan: release 3.0's die, so that the L, the macros and the pins keep
# their places whatever the new netlist's area
set fixed_die_width 175.23

# clock tree: the root of clk lay 54 um from its pin on the first layout,
# and the port's wire read 62.4 ps of slew at SS, so a wire over 30 um is
# fed through repeaters from beside the pin
set clock_root_feed_distance 30

# clock tree: the root buffers of two gated branches lay 9 and 10 um from
# their gates, and their inputs read 57.2 and 56.3 ps at SS after routing,
# so each gated branch's root stands beside its gate
set clock_gate_root_beside 1
