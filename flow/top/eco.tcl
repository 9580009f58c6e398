# The tree's wires come out faster than their estimate at the clock tree
# stage, the top's own tree more than the partitions' feeds, so the sides are
# brought to one mean again on the routed parasitics as sign-off extracts
# them. The repair below goes on with the router's own extraction.
source $flow_dir/top/balance.tcl
write_def $build_dir/5_route.def
signoff_extraction $build_dir/5_route.def $build_dir/5_route_signoff.spef $build_dir/extract_balance.log
foreach timing_corner $corners {
  read_spef -corner $timing_corner $build_dir/5_route_signoff.spef
}
balance_clock_routed
foreach timing_corner $corners {
  read_spef -corner $timing_corner $build_dir/5_route.spef
}
