# slice settings with faults that check_floorplan.py must report, listed in expected.txt
set design gsoa_slice
set partitions {}

# floorplan
set utilization 0.50
set least_core_height 72.0
set core_margin 0.54
set macro_halo 2.16
set tap_distance 25
set power_grid common/partition_pdn.tcl

# pins, west to east along each edge
set south_pins {emit_valid emit_ready emit_data}
set north_pins {
  clk rst scan_en test_mode
  event_record event_drop event_stray event_unclosed
  tri_ready tri_valid tri_vertices tri_stream tri_first_invocation tri_first_strip
  tri_odd tri_tag tri_last tri_marker
}
set edge_layers {M3 M5}

# routing
set signal_layers M2-M7
set clock_layers M4-M6

# scan
set scan_chains {clk {0 1 2}}
set scan_chain_limit 800
set scan_exclude {}

# placement
set place_density 0.60
