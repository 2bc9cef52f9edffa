source constraints/wtb_chan/abstract.sdc

# The fault: the port driver that the sign-off modes set, which the timing model would count
# into every arc of the view.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
