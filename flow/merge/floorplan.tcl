set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# the slice's view gives the merge's width and where the triangle buses arrive
read_lef $::env(FLOW_ABSTRACTS)/gsoa_slice.lef
set slice [[ord::get_db] findMaster gsoa_slice]
set slice_width [microns [$slice getWidth]]
set triangle_pins [lmap field $slice_bus {string cat tri_ $field}]
lassign [pin_span $slice $triangle_pins x] bus_from bus_to

# token macro lying along the north edge in the north-west corner, pins facing
# south, so that the west edge stays free for the buses of slices 0 and 1
set token [lindex [insts_of_master fakeregfile_128x64] 0]
set token_width [microns [[$token getMaster] getHeight]]
set token_height [microns [[$token getMaster] getWidth]]

# outline: the merge spans slices 2 and 3, and is as tall as its area at the
# target utilization or its west edge's buses at the pin density, whichever is more
set die_width [snap_up [expr {2 * $slice_width + $channel}] $site_width]
set core_width [expr {$die_width - 2 * $core_margin}]
set blocked [expr {($token_width + $macro_halo) * ($token_height + $macro_halo)}]
set cell_area [netlist_cell_area]
set area_height [expr {($cell_area / $utilization + $blocked) / $core_width}]

# Slices 0 and 1 come up the corridor west of the merge and turn east into its
# west edge, slice 0 outside, so each bus is reversed and slice 0 lies above slice 1.
set west_bus [concat \
  [lreverse [ports_in_pin_order $slice $triangle_pins tri_ slice1_]] \
  [lreverse [ports_in_pin_order $slice $triangle_pins tri_ slice0_]]]
set pin_height [expr {[llength $west_bus] / ($pins_per_layer_um * [llength $side_layers]) + $token_height + $macro_halo}]
set core_height [snap_up [expr {max($area_height, $pin_height)}] [expr {2 * $row_height}]]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, by area %.1f um, by west pins %.1f um" \
  $cell_area $core_width $core_height $area_height $pin_height]

set die_height [expr {$core_height + 2 * $core_margin}]
initialize_die $die_width $die_height $core_margin

set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set token_bottom [snap_down [expr {$core_top - $token_height}] 0.048]
place_macro -macro_name [$token getName] -location [list $core_left $token_bottom] -orientation R90

# pins: controls on M6 beside the token macro, whose obstructions reach M4,
# and the readies in the middle of their edges
set slice3_offset [expr {$slice_width + $channel}]
set setup_data [expand_ports setup_data]
set half [expr {[llength $setup_data] / 2}]
set east_pins [concat [lrange $setup_data 0 [expr {$half - 1}]] setup_ready setup_valid [lrange $setup_data $half end]]
set stream_out_data [expand_ports so_data]
set half [expr {[llength $stream_out_data] / 2}]
set north_pins [concat [lrange $stream_out_data 0 [expr {$half - 1}]] so_ready so_valid [lrange $stream_out_data $half end]]
set pin_plan [list \
  west $west_bus $core_margin [expr {$token_bottom - $macro_halo}] $side_layers \
  west $west_controls [expr {$token_bottom - $macro_halo}] $core_top M6 \
  south [ports_in_pin_order $slice $triangle_pins tri_ slice2_] $bus_from $bus_to $edge_layers \
  south [ports_in_pin_order $slice $triangle_pins tri_ slice3_] [expr {$bus_from + $slice3_offset}] [expr {$bus_to + $slice3_offset}] $edge_layers \
  east $east_pins $core_margin $core_top $side_layers \
  north $north_pins [expr {$core_left + $token_width + $macro_halo}] $core_right $edge_layers]

