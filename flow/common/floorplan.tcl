source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
source $flow_dir/common/scan_swap.tcl

source $flow_dir/$::env(FLOW_LEVEL)/floorplan.tcl

# taps
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
foreach script $power_grid {
  source $flow_dir/$script
}
pdngen

# pins, clear of the straps
foreach {side names from to layers} $pin_plan {
  spread_pins $side [expand_ports $names] $from $to $layers
}

write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
