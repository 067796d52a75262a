# the 1,200 MHz grade: the block's floorplan, grid, slots and clock tree,
# with the changes below

# floorplan: the outline of the 889 ps block
set fixed_die_width 189.54

# floorplan: release 1.1's spare groups, at its places
set spare_table grade-1200/spares.tsv

# placement repair: at this period the repair removes buffers, the port
# buffers among them, so the port nets are held through it
set hold_port_nets 1

# clock tree: the first layout's trunk drove up to 100 um of wire from a
# BUFx4 and its roots sat 50 um from their pins, which left buffer inputs at
# 64 to 74 ps at SS; wires between tree cells are cut at 60 um and the trunk
# takes the strongest tree buffer
set clock_buffer_distance 60
set clock_trunk_buffer BUFx12f_ASAP7_75t_L

# routed ECO: the sign-off read hold at FF up to 3.2 ps worse than this
# extraction (5.4 against 7.1 ps between registers, 5.8 against 9.0 ps from
# res_data into the residual macro), so the repair keeps 11 ps
set eco_hold_margin 11
