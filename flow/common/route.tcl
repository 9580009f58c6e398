source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/5_antennas.rpt

# fill every gap in the rows, beside the taps
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

write_db $build_dir/5_route.odb
