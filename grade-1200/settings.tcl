# the 1,200 MHz grade: the block's floorplan, grid, slots and clock tree,
# with the changes below

# floorplan: the outline of the 889 ps block
set fixed_die_width 189.54

# floorplan: release 1.1's spare groups, at its places
set spare_table grade-1200/spares.tsv

# placement repair: at this period the repair removes buffers, the port
# buffers among them, so the port nets are held through it
set hold_port_nets 1
