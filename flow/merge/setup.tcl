set design gsoa_merge
set partitions {}

# floorplan
set utilization 0.46
# The outline is sized from the cell area that the netlist of release 1.3
# counts at the floorplan, scan flops included, and later netlists keep it.
# The slice's outline and pins follow from it.
set outline_cell_area 2530.9
set core_margin 0.54
set macro_halo 2.16
set tap_distance 25
set power_grid common/pdn.tcl
set supply_pin_layer M6
set channel 10.0
# north edge west of the token macro, for the stream-out pins, and the strip
# between the macro and the east edge
set stream_out_span 40.0
set setup_strip 5.0

# pins
set slice_bus {ready valid vertices stream first_invocation first_strip odd tag last marker trailing trailing_tag}
# the control pins take the north edge west of the stream-out pins
set north_controls {
  clk rst scan_en test_mode scan_in scan_out token_valid token_ready token_data
  raster_enable raster_stream so_enable stopped event_setup event_so event_unbound event_invocation
}
# The limit is 12 pins per um on each layer. The M6 straps across the edge
# crowd the pins between them by a tenth, so M6 takes fewer.
set pin_density {M4 11.5 M6 10.5}
set edge_layers {M3 M5}
set side_layers {M4 M6}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_chain_limit 800
set scan_exclude {}

# spare cells, by unit: register name prefixes and number of groups
set spare_units {
  output {u_output.setup_valid u_output.so_valid u_output.event_} 5
  selector {u_selector. u_tokens.current_ u_tokens.next_} 2
  input_west {
    g_input[0].u_input.in_ready g_input[0].u_input.occupied g_input[0].u_input.read_pointer
    g_input[1].u_input.in_ready g_input[1].u_input.occupied g_input[1].u_input.read_pointer
  } 1
  input_south {
    g_input[2].u_input.in_ready g_input[2].u_input.occupied g_input[2].u_input.read_pointer
    g_input[3].u_input.in_ready g_input[3].u_input.occupied g_input[3].u_input.read_pointer
  } 1
}
set spare_clearance 3.0

# placement
set place_density 0.60

# clock tree
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 25
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# timing repair, which may take SLVT, and the delay cells for hold; the DC
# clock gates take over 100 ps of enable setup, so repair never picks them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}
set delay_cells {HB*_ASAP7*}
set setup_margin 10
# The outline is fixed from the counted area, so the repair may trade more
# area for slack than by default. At the default it stopped 2 ps short on the
# slice bus inputs with RVT gates left on them.
set area_per_period 10
# Hold inside a partition reads a few ps worse in flat timing than alone. Every
# merge input ends in a register, whose delay cells setup can hardly spare, so
# the merge keeps a smaller margin than the slice.
set hold_margin 2
# Buffer for a port that repair left without one. It is added after the last
# repair, and the slice buses reach the input buffers' next state through a
# few gates in a quarter of the period, so it is a fast one.
set port_buffer_cell BUFx6f_ASAP7_75t_SL
