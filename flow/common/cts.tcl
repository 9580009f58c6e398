source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $build_dir/2_place.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_dont_use $delay_cells

# clock tree, estimated on M5, where it is routed
set_wire_rc -clock -layer M5
source $flow_dir/$::env(FLOW_LEVEL)/clock.tcl
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# timing repair, setup at the slow corner, then hold at both
if {[info exists ::env(FLOW_REPAIR_HOOK)]} {
  source $::env(FLOW_REPAIR_HOOK)
}
repair_timing -setup -setup_margin $setup_margin
fix_port_buffers 1
repair_timing -hold -hold_margin $hold_margin
fix_port_buffers 0
detailed_placement
global_connect
check_placement

write_db $build_dir/3_cts.odb
estimate_parasitics -placement
stage_report $build_dir/3_cts.rpt "after the clock tree and timing repair, placement parasitics"
