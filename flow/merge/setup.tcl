set design gsoa_merge
set partitions {}

# floorplan
set utilization 0.46
set core_margin 0.54
set macro_halo 2.16
set tap_distance 25
set power_grid common/pdn.tcl
set supply_pin_layer M6
set channel 10.0

# pins
set slice_bus {ready valid vertices stream first_invocation first_strip odd tag last marker}
set west_controls {
  clk rst scan_en test_mode scan_in scan_out token_valid token_ready token_data
  raster_enable raster_stream so_enable stopped event_setup event_so event_unbound event_invocation
}
set pins_per_layer_um 12.0
set edge_layers {M3 M5}
set side_layers {M4 M6}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2 3 4 5 6 7}}
set scan_chain_limit 800
set scan_exclude {}

# placement
set place_density 0.60
