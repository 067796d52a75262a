# board drive, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# board load
set_load 4 [all_outputs]
set_load 4 [all_inputs -no_clocks]
