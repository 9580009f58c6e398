source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_dont_use $delay_cells

# global route, which must end without overflow
global_route -congestion_report_file $build_dir/4_congestion.rpt -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
global_route -start_incremental
if {[info exists ::env(FLOW_REPAIR_HOOK)]} {
  source $::env(FLOW_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $setup_margin
fix_port_buffers 1
repair_timing -hold -hold_margin $hold_margin
fix_port_buffers 0
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/4_congestion_repaired.rpt

# The kit's technology file has no antenna rules, so this only confirms that
# nothing is found; there is no diode cell to repair with.
check_antennas -report_file $build_dir/4_antennas.rpt

global_connect
check_placement
write_db $build_dir/4_groute.odb
estimate_parasitics -global_routing
stage_report $build_dir/4_groute.rpt "after global routing and timing repair, global route parasitics"
