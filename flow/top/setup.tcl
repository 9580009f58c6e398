set design gsoa
set partitions {gsoa_slice gsoa_merge}

# floorplan
set core_margin 0.54
set edge_clearance 10.0
set macro_halo 2.16
set tap_distance 25
set power_grid {common/pdn.tcl top/pdn.tcl}
set supply_pin_layer M9

# pins
set slice_bus {valid ready data}
set setup_pins {setup_ready setup_valid setup_data}
set stream_out_pins {so_ready so_valid so_data}
set west_pins {
  rst_n hresetn hclk ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready
  ahb_hrdata ahb_hreadyout ahb_hresp token_valid token_ready token_data scan_en test_mode scan_in scan_out
}
set clock_span 4.0
set edge_layers {M3 M5}
set side_layers {M4 M6}

# routing, with only M7 over the partitions
set signal_layers M2-M7
set clock_layers M4-M7

# scan: the top's own chains, after the partitions' 32
set scan_chains {clk {32} hclk {33}}
set scan_chain_limit 800
set scan_exclude {*_sync.capture*}

# placement
set place_density 0.60
