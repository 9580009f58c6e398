set design gsoa_slice
set partitions {}

# floorplan
set utilization 0.46
# The outline is sized with the cell area of the netlist whose triangle queue
# folds markers (release 1.4), so that later netlists keep the outline, pins and
# macro places and start at the utilization that their own area gives in it.
set outline_cell_area 1585.9
set core_margin 0.54
set macro_halo 2.16
set tap_distance 25
set power_grid common/pdn.tcl
set supply_pin_layer M6

# pins, west to east along each edge
set south_pins {emit_valid emit_ready emit_data}
set north_pins {
  clk rst scan_en test_mode
  event_record event_drop event_stray event_unclosed
  tri_ready tri_valid tri_vertices tri_stream tri_first_invocation tri_first_strip
  tri_odd tri_tag tri_last tri_marker tri_trailing tri_trailing_tag
}
set edge_layers {M3 M5}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2 3 4 5}}
set scan_chain_limit 800
set scan_exclude {}

# spare cells, by unit: register name prefixes and number of groups
set spare_units {
  intake {u_intake.ring_free u_intake.ring_room u_intake.open_ u_intake.write_pointer u_intake.buffer_valid} 5
  converter {u_converter.read_pointer u_converter.issued u_converter.held_address u_converter.slot_tag} 2
  queue {u_queue.valid} 2
}
set spare_clearance 3.0

# placement
set place_density 0.60

# clock tree
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 25
set macro_clock_buffer BUFx12f_ASAP7_75t_L
# registers behind each copy of a gate that an input port enables
set gate_group 16
set gate_master ICGx4_ASAP7_75t_L
set gate_clock_buffer BUFx4_ASAP7_75t_L

# timing repair, which may take SLVT, and the delay cells for hold; the DC
# clock gates take over 100 ps of enable setup, so repair never picks them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}
set delay_cells {HB*_ASAP7*}
set setup_margin 10
# hold inside a partition reads a few ps worse in flat timing than alone
set hold_margin 6
# buffer for a port that repair left without one
set port_buffer_cell BUFx4_ASAP7_75t_L
