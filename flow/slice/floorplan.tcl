set block [ord::get_db_block]
set site [find_site asap7sc7p5t]
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# macro stacks
set banks [insts_of_master fakeregfile_128x64]
set tables [insts_of_master fakeregfile_32x46]
if {[llength $banks] != 3 || [llength $tables] != 1} {
  error "expected three ring banks and one table, found [llength $banks] and [llength $tables]"
}
set west_stack [lrange $banks 0 1]
set east_stack [list [lindex $banks 2] [lindex $tables 0]]

# a stack's width and height, and the area that it and its halo take from the
# rows when it stands in a corner of the core
proc stack_size {stack halo} {
  set width 0.0
  set height 0.0
  set blocked 0.0
  set below 0.0
  foreach inst $stack {
    set master [$inst getMaster]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
    set blocked [expr {$blocked + ($macro_width + $halo) * $macro_height + max(0.0, $below - $macro_width) * $halo}]
    set width [expr {max($width, $macro_width)}]
    set height [expr {$height + $macro_height}]
    set below $macro_width
  }
  return [list $width $height [expr {$blocked + ($below + $halo) * $halo}]]
}

# outline: the merge spans slices 2 and 3 with a channel between them, and its
# west edge holds the buses of slices 0 and 1 on its two side layers. That
# edge sets the merge's height, its area at its utilization then sets its
# width, and the slice takes half of that width less the channel. The slice's
# own area then gives its height.
set merge [level_settings merge {utilization outline_cell_area core_margin macro_halo channel pin_density}]
set merge_cells [dict get $merge outline_cell_area]
set token [[ord::get_db] findMaster fakeregfile_128x64]
set token_blocked [expr {([microns [$token getWidth]] + 2 * [dict get $merge macro_halo]) \
  * ([microns [$token getHeight]] + [dict get $merge macro_halo])}]
set merge_area [expr {$merge_cells / [dict get $merge utilization] + $token_blocked}]
set bus_pins [expr {2 * [llength [expand_ports [lsearch -all -inline -glob $north_pins tri_*]]]}]
set edge_density [tcl::mathop::+ {*}[dict values [dict get $merge pin_density]]]
set merge_core_height [snap_up [expr {$bus_pins / $edge_density}] [expr {2 * $row_height}]]
set merge_width [expr {$merge_area / $merge_core_height + 2 * [dict get $merge core_margin]}]
# rounded up, so that the merge's core keeps the height of its bus edge
set die_width [snap_up [expr {($merge_width - [dict get $merge channel]) / 2}] $site_width]
puts [format "outline: merge cells %.1f um2, west edge %.3f um for %d pins, merge %.3f um wide" \
  $merge_cells $merge_core_height $bus_pins $merge_width]

lassign [stack_size $west_stack $macro_halo] west_width west_height west_blocked
lassign [stack_size $east_stack $macro_halo] east_width east_height east_blocked
set blocked [expr {$west_blocked + $east_blocked}]
set cell_area $outline_cell_area
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [snap_up [expr {($cell_area / $utilization + $blocked) / $core_width}] [expr {2 * $row_height}]]
set stack_height [expr {max($west_height, $east_height) + $macro_halo}]
if {$core_height < $stack_height} {
  error [format "a core of %.3f um leaves no room for the macro stacks of %.3f um" $core_height $stack_height]
}
puts [format "outline: cells %.1f um2 (%.1f um2 in this netlist), macros with halo %.1f um2, core %.3f x %.3f um" $cell_area [netlist_cell_area] $blocked $core_width $core_height]

set die_height [expr {$core_height + 2 * $core_margin}]
initialize_die $die_width $die_height $core_margin

# macros, flush with the west and east core edges, pins facing the logic
# between them. A pin lies 24 nm from the end of a supply bar on M4 and under
# the macro's M3 obstruction, so the only clean way in is a via to M5 just
# outside the pin's outer end. Each macro therefore moves by less than an M5
# pitch until an M5 track lies 9 nm beyond the ends of its pins.
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set bottom [snap_up $core_margin 0.048]
set pin_reach 0.009
set y $bottom
foreach inst $west_stack {
  set width [microns [[$inst getMaster] getWidth]]
  set track [nearest_track_at M5 [expr {$core_left + $width + $pin_reach}] up]
  place_macro -macro_name [$inst getName] -location [list [expr {$track - $pin_reach - $width}] $y] -orientation MY
  set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
}
set y $bottom
foreach inst $east_stack {
  set width [microns [[$inst getMaster] getWidth]]
  set track [nearest_track_at M5 [expr {$core_right - $width - $pin_reach}] down]
  place_macro -macro_name [$inst getName] -location [list [expr {$track + $pin_reach}] $y] -orientation R0
  set y [expr {$y + [microns [[$inst getMaster] getHeight]]}]
}

# pins: each chain's scan pins over the strip that its chain will take, then
# the emit bus between the stacks and the triangle bus and controls across the
# north edge
set pin_plan {}
set chain_bits [dict get $scan_chains clk]
set strip [expr {($core_right - $core_left) / [llength $chain_bits]}]
set index 0
foreach bit $chain_bits {
  set middle [expr {$core_left + ($index + 0.5) * $strip}]
  lappend pin_plan north [list "scan_in\[$bit\]" "scan_out\[$bit\]"] [expr {$middle - 0.5}] [expr {$middle + 0.5}] $edge_layers
  incr index
}
# The triangle ready enables the queue's clock gates along the whole north
# edge in the cycle it arrives, so it and the valid stand in the middle.
set handshake {tri_ready tri_valid}
set north_ports [expand_ports [lsearch -all -inline -not -regexp $north_pins {^tri_(ready|valid)$}]]
set north_ports [linsert $north_ports [expr {[llength $north_ports] / 2}] {*}$handshake]
lappend pin_plan \
  south $south_pins [expr {$core_left + $west_width + $macro_halo}] [expr {$core_right - $east_width - $macro_halo}] $edge_layers \
  north $north_ports $core_left $core_right $edge_layers
