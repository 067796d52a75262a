# release 3.0: release 2.0's netlist in a compact L at 889 ps, with the
# changes below over the block's settings

# floorplan: the L sized for 65% utilization by the specification's formula,
# around a notch of the reference cache's own size
set core_utilization 0.65
set fixed_notch {75.816 85.320}

# clock tree: release 2.0's trunk, with wires between tree cells cut at 60 um
set clock_buffer_distance 60
set clock_trunk_buffer BUFx12f_ASAP7_75t_L

# routed ECO: the port budgets take their reference pin on the extracted
# wires, as the sign-off does
set port_reference_after_parasitics 1

# global placement: routability driven, since at this density the placement's
# routing estimate already showed overflow along the die's south edge
set place_routability_driven 1

# placement repair: the port nets are held, so that each port keeps the
# buffer of its own that the repair was seen to remove (scan_in[5])
set hold_port_nets 1

# clock tree: each plane macro tapped nearest 55 ps at SS ahead of the registers that
# launch into it (about 27 ps at FF, which with the registers' clock-to-output
# covers most of the macro's 50 ps of hold; the write paths have over 300 ps
# of setup to spare at SS and the reads over 600)
set macro_lead_reference launch

# clock tree: leaves built to 45 ps on the placement's estimate, since the
# routed leaves of 21 to 24 loads on BUFx4 read up to 56.8 ps at SS where
# every clock pin must stay at 55 ps or less
set clock_max_slew 45

# clock tree: the plane macros' taps lie 70 to 100 um from their clock
# pins. One buffer halfway left 57 um of wire and 56 ps at a macro's pin, and
# a repeater halfway loaded a leaf net that fed three macros to 63.6 ps, so
# the buffer sits beside the pin behind repeaters from the tap's driver
set macro_feed_distance 30

# global routing: the few edges that overflowed by a track lay on the M5
# straps' via columns in the column lanes and at the south pins, each with
# free tracks left, so M4 keeps back 5% of its tracks over the whole block
# where the block's settings keep 10%
set route_layer_adjustments {M2 0.2 M3 0.2 M4 0.05 M5 0.1 M6 0.0 M7 0.1}

# floorplan: a spare group a unit at the median of its registers in this
# release's own placement (make release-3.0-spare-table)
set spare_table release-3.0/spares.tsv

# routed ECO: the sign-off read hold at FF 1.1 and 1.6 ps worse than the
# flow's extraction on the first layouts, so the repair keeps 6 ps plus 2
set eco_hold_margin 8

# routing: a tree buffer driving a pin over 45 ps at SS on the global routes
# is sized up, since a routed leaf net of 14 loads over 33 um read 56.2 ps
set clock_pin_slew_target 45

# pictures: the window east of the plane row, as release 2.0's
set units_window {133.4 54.7 175.23 89.91}
