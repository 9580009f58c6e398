# partitions off the tree while it is built
set block [ord::get_db_block]
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend partition_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew

# Each partition's clock pin is fed from the root by a buffer of its own
# beside the pin, since its registers lie a whole tree below it.
set root [[$block findBTerm clk] getNet]
set tree_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads $iterm
  }
}
set feeds [dict create]
foreach iterm $partition_clocks {
  set inst [$iterm getInst]
  set suffix [string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] clkbuf_partition_$suffix]
  set net [odb::dbNet_create $block clknet_partition_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x [expr {$y + [dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  dict set feeds $iterm [list [$buffer findITerm A]]
}
detailed_placement
estimate_parasitics -placement

# puts a delay cell in front of loads that share a net, beside the first of
# them, and returns the cell's input as the new load
proc insert_clock_delay {loads name} {
  set block [ord::get_db_block]
  set first [lindex $loads 0]
  set feed [$first getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_delay_cell] clkdelay_$name]
  set net [odb::dbNet_create $block clknet_delay_$name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $feed
  [$cell findITerm Y] connect $net
  lassign [$first getAvgXY] found x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [list [$cell findITerm A]]
}

# mean arrival of a partition's registers: its pin's arrival and the insertion
# delay that its view states
proc partition_mean {iterm} {
  set inst [$iterm getInst]
  set file [open $::env(FLOW_ABSTRACTS)/[[$inst getMaster] getName]_$::corner.latency]
  set inner [string trim [read $file]]
  close $file
  return [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] + $inner}]
}

# The partitions' registers and the top's own meet at one mean, so that port
# budgets count from it: the later of the two sides sets the goal, and the
# other is delayed by cells at the root of its tree or feed.
set ::clock_tree_built 1
set added 0
set latest 0.0
foreach iterm $partition_clocks {
  set latest [expr {max($latest, [partition_mean $iterm])}]
}
while {[mean_clock_arrival clk $corner] < $latest - $clock_delay_step / 2} {
  set tree_loads [insert_clock_delay $tree_loads top_$added]
  incr added
  detailed_placement
  estimate_parasitics -placement
}
set goal [mean_clock_arrival clk $corner]
foreach iterm $partition_clocks {
  set count 0
  while {[partition_mean $iterm] < $goal - $clock_delay_step / 2} {
    set name "[string map {. _} [[$iterm getInst] getName]]_$count"
    dict set feeds $iterm [insert_clock_delay [dict get $feeds $iterm] $name]
    incr count
    incr added
    detailed_placement
    estimate_parasitics -placement
  }
}
foreach iterm $partition_clocks {
  puts [format "clock: %s registers at %.1f ps" [[$iterm getInst] getName] [partition_mean $iterm]]
}
puts [format "clock: the top's registers at %.1f ps, %d delay cells" [mean_clock_arrival clk $corner] $added]
