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

# spare cells, by unit: register name prefixes and number of groups
set spare_units {
  registers {u_registers.} 3
  ports {u_core_reset.} 1
}
# The port gating's own registers stand at the ports, in the edge strips and
# channels, so its group stands at the core reset logic that drives them.
set spare_clearance 12.0

# placement
set place_density 0.60

# clock tree
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 25
set partition_clock_buffer BUFx12f_ASAP7_75t_L
set clock_delay_cell BUFx4_ASAP7_75t_L
set clock_delay_step 20
set clock_trim_cells {}
foreach size {2 3 4 6f 8 12f} {
  foreach flavor {SL L R} {
    lappend clock_trim_cells BUFx${size}_ASAP7_75t_$flavor
  }
}
set clock_head_cells {}
foreach size {12f 10 8 6f 5 4f} {
  foreach flavor {SL L R} {
    lappend clock_head_cells BUFx${size}_ASAP7_75t_$flavor
  }
}
# the partitions' registers and the top's own meet within this many ps
set clock_tolerance 2.0
set clock_passes 4

# timing repair, which may take SLVT, and the delay cells for hold; the DC
# clock gates take over 100 ps of enable setup, so repair never picks them
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7*}
set delay_cells {HB*_ASAP7*}
set setup_margin 10
# hold at the partitions' pins read a few ps worse at sign-off than here
set hold_margin 5
# buffer for a port that repair left without one
set port_buffer_cell BUFx4_ASAP7_75t_L
