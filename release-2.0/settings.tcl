# release 2.0: the block's floorplan, grid, slots and clock tree at 889 ps,
# with the changes below

# floorplan: the outline of releases 1.0 to 1.2
set fixed_die_width 189.54

# floorplan: release 1.1's spare groups, at its places, from the grade's table
set spare_table grade-1200/spares.tsv

# clock tree: the grade's trunk, which drew 4.3 mW at 833 ps where release
# 1.2's took 5.0 mW at 889 ps, with wires between tree cells cut at 60 um
set clock_buffer_distance 60
set clock_trunk_buffer BUFx12f_ASAP7_75t_L

# routed ECO: the port budgets take their reference pin on the extracted
# wires, as the sign-off does
set port_reference_after_parasitics 1
