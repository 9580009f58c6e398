# The compare must settle ahead of the start's other terms, which come from
# registers through the base's logic. The head's maximum comes from registers
# about 15 um from the nearest spares, so it arrives later.
create_clock -name budget -period 100
set_input_delay 0 -clock budget [all_inputs]
set_input_delay 60 -clock budget [get_ports head_max_n*]
set_output_delay 0 -clock budget [get_ports ring_room_start_n]
