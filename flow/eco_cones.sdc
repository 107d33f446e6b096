# a period that no cone meets, so that the spares are mapped for delay and not for area
create_clock -name cones -period 60
set_input_delay 0 -clock cones [all_inputs]
set_output_delay 0 -clock cones [all_outputs]
