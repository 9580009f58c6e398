set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# the slice's placed abstract gives the merge's width and where the triangle buses arrive
read_lef $::env(FLOW_PINS)
set slice [[ord::get_db] findMaster gsoa_slice]
set slice_width [microns [$slice getWidth]]
set triangle_pins [lmap field $slice_bus {string cat tri_ $field}]
lassign [pin_span $slice $triangle_pins x] bus_from bus_to

# The token macro stands upright against the north edge, west of the
# stream-out pins and clear of the west edge. Lying down it would leave the
# west edge longer, but its M4 pins then face a wrong-way layer and the router
# finds no way into them.
set token [lindex [insts_of_master fakeregfile_128x64] 0]
set token_width [microns [[$token getMaster] getWidth]]
set token_height [microns [[$token getMaster] getHeight]]

# outline: the merge spans slices 2 and 3, and its height is its area at the
# target utilization
set die_width [snap_up [expr {2 * $slice_width + $channel}] $site_width]
set core_width [expr {$die_width - 2 * $core_margin}]
set blocked [expr {($token_width + 2 * $macro_halo) * ($token_height + $macro_halo)}]
set cell_area [netlist_cell_area]
set core_height [snap_up [expr {($cell_area / $utilization + $blocked) / $core_width}] [expr {2 * $row_height}]]

# Slices 0 and 1 come up the corridor west of the merge and turn east into its
# west edge, slice 0 outside, so each bus is reversed and slice 0 lies above slice 1.
set west_bus [concat \
  [lreverse [ports_in_pin_order $slice $triangle_pins tri_ slice1_]] \
  [lreverse [ports_in_pin_order $slice $triangle_pins tri_ slice0_]]]
set west_controls [expand_ports $west_controls]

# The buses and the controls share both side layers of the west edge. A
# merge too short for them means slices too wide for the merge to span at its
# utilization.
set edge_density [tcl::mathop::+ {*}[lmap layer $side_layers {dict get $pin_density $layer}]]
set bus_height [expr {[llength $west_bus] / $edge_density}]
set control_height [expr {[llength $west_controls] / $edge_density + 1.0}]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um, west edge needs %.1f um" \
  $cell_area $core_width $core_height [expr {$bus_height + $control_height}]]
if {$core_height < $bus_height + $control_height} {
  error [format "the west edge needs %.1f um for %d pins, but %.0f%% utilization gives the merge %.1f um at the width of two slices" \
    [expr {$bus_height + $control_height}] [expr {[llength $west_bus] + [llength $west_controls]}] \
    [expr {100 * $utilization}] $core_height]
}

set die_height [expr {$core_height + 2 * $core_margin}]
initialize_die $die_width $die_height $core_margin

# The token macro's pins face west, towards the token logic. Like the
# slice's macros it moves by less than an M5 pitch, so that an M5 track lies
# 9 nm beyond the ends of its pins.
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set pin_reach 0.009
set token_x [expr {$core_right - $stream_out_span - $macro_halo - $token_width}]
set token_x [expr {[nearest_track_at M5 [expr {$token_x - $pin_reach}] down] + $pin_reach}]
set token_bottom [snap_down [expr {$core_top - $token_height}] 0.048]
place_macro -macro_name [$token getName] -location [list $token_x $token_bottom] -orientation R0

# pins: slices 0 and 1 low on the west edge and the controls above them,
# slices 2 and 3 under their own pins on the south edge, setup on the east
# edge and stream-out on the north edge east of the token macro, each with its
# ready and valid in the middle
set slice3_offset [expr {$slice_width + $channel}]
set setup_data [expand_ports setup_data]
set half [expr {[llength $setup_data] / 2}]
set east_pins [concat [lrange $setup_data 0 [expr {$half - 1}]] setup_ready setup_valid [lrange $setup_data $half end]]
set stream_out_data [expand_ports so_data]
set half [expr {[llength $stream_out_data] / 2}]
set north_pins [concat [lrange $stream_out_data 0 [expr {$half - 1}]] so_ready so_valid [lrange $stream_out_data $half end]]
set control_bottom [expr {$core_top - $control_height}]
set pin_plan [list \
  west $west_bus $core_margin $control_bottom $side_layers \
  west $west_controls $control_bottom $core_top $side_layers \
  south [ports_in_pin_order $slice $triangle_pins tri_ slice2_] $bus_from $bus_to $edge_layers \
  south [ports_in_pin_order $slice $triangle_pins tri_ slice3_] [expr {$bus_from + $slice3_offset}] [expr {$bus_to + $slice3_offset}] $edge_layers \
  east $east_pins $core_margin $core_top $side_layers \
  north $north_pins [expr {$core_right - $stream_out_span}] $core_right $edge_layers]
