set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partitions' timing views give their input pins no transition limit, so the kit's own
# default of 320 ps is set on the design to keep the descriptor broadcast and the other nets
# into the partitions within it.
set_max_transition 320 [current_design]
