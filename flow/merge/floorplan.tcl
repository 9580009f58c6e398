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
set cell_area $outline_cell_area
set core_height [snap_up [expr {($cell_area / $utilization + $blocked) / $core_width}] [expr {2 * $row_height}]]

# Slices 0 and 1 come up the corridor west of the merge and turn east into its
# west edge, slice 0 outside, so each bus is reversed and slice 0 lies above
# slice 1. The buses take both side layers of that edge alone, and the slice's
# width was chosen so that the merge is tall enough for them.
set west_bus [concat \
  [lreverse [ports_in_pin_order $slice $triangle_pins tri_ slice1_]] \
  [lreverse [ports_in_pin_order $slice $triangle_pins tri_ slice0_]]]
set edge_density [tcl::mathop::+ {*}[lmap layer $side_layers {dict get $pin_density $layer}]]
set bus_height [expr {[llength $west_bus] / $edge_density}]
puts [format "outline: cells %.1f um2 (%.1f um2 in this netlist), core %.3f x %.3f um, west edge needs %.1f um" \
  $cell_area [netlist_cell_area] $core_width $core_height $bus_height]
if {$core_height < $bus_height} {
  error [format "the west edge needs %.1f um for %d pins, but %.0f%% utilization gives the merge %.1f um at the width of two slices" \
    $bus_height [llength $west_bus] [expr {100 * $utilization}] $core_height]
}

set die_height [expr {$core_height + 2 * $core_margin}]
initialize_die $die_width $die_height $core_margin

# Every wire between the two sides of the token macro's column passes over
# the macro on M6 or through the rows below it, which hold about 1,100
# tracks. West of the output stage that column would be crossed by the
# selected triangle and by slice 3's bus, about 1,000 wires, so the macro
# stands east of the output stage, a narrow strip from the east edge, where
# only the setup outputs and the east end of slice 3's bus cross it. Its pins
# face west, towards the token logic. Like the slice's macros it moves by
# less than an M5 pitch, so that an M5 track lies 9 nm beyond the ends of its
# pins.
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set pin_reach 0.009
set token_x [expr {$core_right - $setup_strip - $macro_halo - $token_width}]
set token_x [expr {[nearest_track_at M5 [expr {$token_x - $pin_reach}] down] + $pin_reach}]
set token_bottom [snap_down [expr {$core_top - $token_height}] 0.048]
place_macro -macro_name [$token getName] -location [list $token_x $token_bottom] -orientation R0

# The buses that cross the macro's column pass in the rows below it, so the
# placer puts no cells there and the selection of the slices' data lies to
# either side. The blockage is soft, since the rows keep their taps.
set channel_blockage [odb::dbBlockage_create $block [dbu [expr {$token_x - $macro_halo}]] [dbu $core_margin] \
  [dbu [expr {$token_x + $token_width + $macro_halo}]] [dbu [expr {$token_bottom - $macro_halo}]]]
$channel_blockage setSoft

# pins: slices 0 and 1 on the west edge, slices 2 and 3 under their own pins
# on the south edge, setup on the east edge, and on the north edge west of
# the token macro stream-out and then the controls. Stream-out has its ready
# and valid in the middle, and setup has them at the south end of its edge,
# below the macro, so that setup_ready reaches the output stage's enables
# without crossing over the macro.
set slice3_offset [expr {$slice_width + $channel}]
set east_pins [concat setup_ready setup_valid [expand_ports setup_data]]
set stream_out_data [expand_ports so_data]
set half [expr {[llength $stream_out_data] / 2}]
set north_pins [concat [lrange $stream_out_data 0 [expr {$half - 1}]] so_ready so_valid [lrange $stream_out_data $half end]]
set pin_plan [list \
  west $west_bus $core_margin $core_top $side_layers \
  south [ports_in_pin_order $slice $triangle_pins tri_ slice2_] $bus_from $bus_to $edge_layers \
  south [ports_in_pin_order $slice $triangle_pins tri_ slice3_] [expr {$bus_from + $slice3_offset}] [expr {$bus_to + $slice3_offset}] $edge_layers \
  east $east_pins $core_margin $core_top $side_layers \
  north [expand_ports $north_controls] $core_left [expr {$token_x - $macro_halo - $stream_out_span}] $edge_layers \
  north $north_pins [expr {$token_x - $macro_halo - $stream_out_span}] [expr {$token_x - $macro_halo}] $edge_layers]
