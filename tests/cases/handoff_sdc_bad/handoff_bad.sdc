# a hand-off file that the readback must refuse
set_units -time ps -capacitance fF

# clk, its period in a variable
set period 500
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]

# ports; flag has no output delay, so it is an unconstrained endpoint
set_input_delay -clock clk -max 100 [get_ports {data_in enable}]
set_input_delay -clock clk -min 0 [get_ports {data_in enable}]
set_output_delay -clock clk -max 100 [get_ports data_out]
set_output_delay -clock clk -min 0 [get_ports data_out]

# a register that the netlist lacks
set_false_path -hold -from [get_pins third/CLK] -to [get_pins second/D]

# a driving cell that the libraries lack
set_driving_cell -lib_cell BUFx4_ASAP7_75t_Q -pin Y [all_inputs]
