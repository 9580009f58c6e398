source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $build_dir/1_floorplan.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLVT is kept for timing repair, so design repair takes none
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICGx*DC_ASAP7* *_ASAP7_75t_SL}

global_placement -timing_driven -density $place_density
source $flow_dir/common/spares.tcl
source $flow_dir/common/scan_stitch.tcl

# design repair, then setup repair on the long wires, still without SLVT
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 0
detailed_placement

# new buffers join the supplies, and nothing may stay illegal or unconnected
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# The outline and pins are final from here on, so the level above can take
# this abstract for its own floorplan.
write_abstract_lef -bloat_occupied_layers $build_dir/2_place.lef
