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

# outline
lassign [stack_size $west_stack $macro_halo] west_width west_height west_blocked
lassign [stack_size $east_stack $macro_halo] east_width east_height east_blocked
set blocked [expr {$west_blocked + $east_blocked}]
set cell_area [netlist_cell_area]
set area [expr {$cell_area / $utilization + $blocked}]
set core_height [snap_up [expr {max($least_core_height, $west_height + $macro_halo, $area / $widest_core)}] [expr {2 * $row_height}]]
set core_width [snap_up [expr {$area / $core_height}] $site_width]
puts [format "outline: cells %.1f um2, macros with halo %.1f um2, core %.3f x %.3f um" $cell_area $blocked $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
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
lappend pin_plan \
  south $south_pins [expr {$core_left + $west_width + $macro_halo}] [expr {$core_right - $east_width - $macro_halo}] $edge_layers \
  north $north_pins $core_left $core_right $edge_layers
