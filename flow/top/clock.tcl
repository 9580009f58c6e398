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

# One buffer at the port drives the top's tree and every feed, so that the
# delay cells below change only its load, which moves every side alike.
insert_buffer -buffer_cell $clock_root -net $root -buffer_name clkbuf_port -net_name clknet_port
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

# mean arrival of a partition's registers: its pin's arrival, midway between
# early and late as for registers, and the insertion delay that its view states
proc partition_mean {iterm} {
  set inst [$iterm getInst]
  set file [open $::env(FLOW_ABSTRACTS)/[[$inst getMaster] getName]_$::corner.latency]
  set inner [string trim [read $file]]
  close $file
  set pin [get_pins [$inst getName]/clk]
  set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  return [expr {$arrival + $inner}]
}

proc top_mean {} {
  return [mean_clock_arrival clk $::corner]
}

# takes a delay cell out again and joins its loads to its feed
proc remove_clock_delay {cell} {
  set feed [[$cell findITerm A] getNet]
  set net [[$cell findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $feed
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}

# Delay cells in front of a side's loads until its mean arrival lies within
# the tolerance of the goal: whole steps first, then of the trim cells the one
# that lands nearest the goal without passing it, or none, and then the size
# of the buffer that drives the side.
proc settle_clock {mean loads head name goal} {
  puts [format "clock: %s at %.1f ps before, goal %.1f ps" $name [{*}$mean] $goal]
  set count 0
  while {[{*}$mean] < $goal - $::clock_delay_step} {
    set loads [insert_clock_delay $loads ${name}_$count]
    incr count
    detailed_placement
    estimate_parasitics -placement
  }
  set best [expr {abs([{*}$mean] - $goal)}]
  set block [ord::get_db_block]
  set loads [insert_clock_delay $loads ${name}_$count]
  set cell [$block findInst clkdelay_${name}_$count]
  set chosen ""
  foreach master $::clock_trim_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set off [expr {abs([{*}$mean] - $goal)}]
    puts [format "clock: %s with %s at %.1f ps" $name $master [{*}$mean]]
    if {$off < $best && [{*}$mean] <= $goal + $::clock_tolerance} {
      set best $off
      set chosen $master
    }
  }
  if {$chosen eq ""} {
    set loads {}
    foreach iterm [[[$cell findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] ne $cell} {
        lappend loads $iterm
      }
    }
    remove_clock_delay $cell
  } else {
    $cell swapMaster [[ord::get_db] findMaster $chosen]
    incr count
  }

  # the rest by the size of the buffer that drives the side
  if {[{*}$mean] < $goal - $::clock_tolerance} {
    set best [expr {abs([{*}$mean] - $goal)}]
    set original [[$head getMaster] getName]
    set chosen $original
    foreach master $::clock_head_cells {
      $head swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set off [expr {abs([{*}$mean] - $goal)}]
      if {$off < $best && [{*}$mean] <= $goal + $::clock_tolerance} {
        set best $off
        set chosen $master
      }
    }
    $head swapMaster [[ord::get_db] findMaster $chosen]
  }
  detailed_placement
  estimate_parasitics -placement
  incr ::clock_delays $count
  puts [format "clock: %s at %.1f ps after" $name [{*}$mean]]
  return $loads
}

# The partitions' registers and the top's own meet at one mean, so that the
# port budgets, which count from the mean of the registers that a timing run
# sees, are the same in the top's run with the partitions' views and in flat
# timing. The latest side sets the goal and the others are delayed to it, by
# cells at the root of the top's tree or in a partition's feed.
set ::clock_tree_built 1
set ::clock_delays 0
proc clock_sides {} {
  set sides [list [list top_mean top]]
  foreach iterm $::partition_clocks {
    lappend sides [list [list partition_mean $iterm] [string map {. _} [[$iterm getInst] getName]]]
  }
  return $sides
}

# Every side hangs on the clock port's net, so delaying one side changes the
# others' arrival a little. The sides are settled again, a pass at a time,
# until each lies within the tolerance of the latest.
for {set pass 0} {$pass < $clock_passes} {incr pass} {
  set goal 0.0
  foreach side [clock_sides] {
    set goal [expr {max($goal, [{*}[lindex $side 0]])}]
  }
  set settled 1
  foreach side [clock_sides] {
    if {[{*}[lindex $side 0]] < $goal - $clock_tolerance} {
      set settled 0
    }
  }
  if {$settled} {
    break
  }
  foreach side [clock_sides] {
    lassign $side mean name
    if {$name eq "top"} {
      set loads $tree_loads
    } else {
      set loads [dict get $feeds [lindex $mean 1]]
    }
    if {$name eq "top"} {
      set head [$block findInst clkbuf_0_clk]
    } else {
      set head [$block findInst clkbuf_partition_$name]
    }
    if {[{*}$mean] < $goal - $clock_tolerance} {
      set loads [settle_clock $mean $loads $head ${name}_$pass $goal]
    }
    if {$name eq "top"} {
      set tree_loads $loads
    } else {
      dict set feeds [lindex $mean 1] $loads
    }
  }
}
foreach iterm $partition_clocks {
  puts [format "clock: %s registers at %.1f ps" [[$iterm getInst] getName] [partition_mean $iterm]]
}
puts [format "clock: the top's registers at %.1f ps, goal %.1f ps, %d delay cells in %d passes" [top_mean] $goal $::clock_delays $pass]
