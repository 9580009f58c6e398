set block [ord::get_db_block]
set db [ord::get_db]
set slice [$db findMaster gsoa_slice]
set merge [$db findMaster gsoa_merge]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set merge_width [microns [$merge getWidth]]
set merge_height [microns [$merge getHeight]]

# the merge spans slices 2 and 3, so its width gives the channel between slices
set channel [expr {$merge_width - 2 * $slice_width}]

# outline: the smallest 2:1 rectangle that holds the slice row under the merge
set least_height [expr {2 * $edge_clearance + $slice_height + $channel + $merge_height}]
set row_width [expr {4 * $slice_width + 3 * $channel + 2 * $edge_clearance}]
set die_height [snap_up [expr {max($least_height, $row_width / 2)}] 0.54]
set die_width [expr {2 * $die_height}]
puts [format "outline: die %.3f x %.3f um, channel %.3f um" $die_width $die_height $channel]
initialize_die $die_width $die_height $core_margin

# partitions: slices in cluster order along the south edge, east-aligned, the
# merge over slices 2 and 3; their origins lie on every track pitch of M3 to M6,
# so that their pins stay on the top's tracks
set across_step 0.144
set along_step 0.192
set slices [insts_of_master gsoa_slice]
set count [llength $slices]
set slice_y [snap_up $edge_clearance $along_step]
set slice_x {}
set index 0
foreach inst $slices {
  set x [snap_down [expr {$die_width - $edge_clearance - ($count - $index) * $slice_width - ($count - 1 - $index) * $channel}] $across_step]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  lappend slice_x $x
  incr index
}
set merge_x [lindex $slice_x 2]
set merge_y [snap_up [expr {$slice_y + $slice_height + $channel}] $along_step]
place_macro -macro_name [[lindex [insts_of_master gsoa_merge] 0] getName] -location [list $merge_x $merge_y] -orientation R0

# pins over the partitions' own, in the same order
set emit_pins [lmap field $slice_bus {string cat emit_ $field}]
lassign [pin_span $slice $emit_pins x] emit_from emit_to
lassign [pin_span $merge $setup_pins y] setup_from setup_to
lassign [pin_span $merge $stream_out_pins x] stream_out_from stream_out_to
set pin_plan {}
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $slice_x $index]
  lappend pin_plan south [ports_in_pin_order $slice $emit_pins emit_ emit${index}_] \
    [expr {$x + $emit_from}] [expr {$x + $emit_to}] $edge_layers
}
set middle [expr {$die_width / 2}]
lappend pin_plan \
  east [ports_in_pin_order $merge $setup_pins setup_ setup_] [expr {$merge_y + $setup_from}] [expr {$merge_y + $setup_to}] $side_layers \
  north [ports_in_pin_order $merge $stream_out_pins so_ so_] [expr {$merge_x + $stream_out_from}] [expr {$merge_x + $stream_out_to}] $edge_layers \
  north clk [expr {$middle - $clock_span / 2}] [expr {$middle + $clock_span / 2}] $edge_layers \
  west $west_pins $edge_clearance [expr {$die_height - $edge_clearance}] $side_layers
