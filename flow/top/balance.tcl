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
  return [expr {[pin_arrival [$inst getName]/clk $::corner] + $inner}]
}

# A pin's rising clock arrival at one corner, midway between early and late.
# With two corners loaded, the pin's properties give the latest arrival of
# the slow corner but the earliest of the fast one, so the report of the
# corner is read.
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising clock arrival at $pin in: $text"
  }
  return [expr {($early + $late) / 2}]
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

# Delay cells in front of a side's head buffer until its mean arrival lies
# within the tolerance of the goal: whole steps first, then of the trim cells
# the one that lands nearest the goal without passing it by more than the
# tolerance, or none, and then the size of the head buffer itself. The update
# command brings placement and parasitics up to date after each change.
proc settle_clock {mean head name goal update} {
  puts [format "clock: %s at %.1f ps before, goal %.1f ps" $name [{*}$mean] $goal]
  set block [ord::get_db_block]
  set loads [list [$head findITerm A]]
  set count 0
  while {[{*}$mean] < $goal - $::clock_delay_step} {
    set loads [insert_clock_delay $loads ${name}_$count]
    incr count
    eval $update
  }
  set best [expr {abs([{*}$mean] - $goal)}]
  set loads [insert_clock_delay $loads ${name}_$count]
  set cell [$block findInst clkdelay_${name}_$count]
  set chosen ""
  foreach master $::clock_trim_cells {
    $cell swapMaster [[ord::get_db] findMaster $master]
    eval $update
    set off [expr {abs([{*}$mean] - $goal)}]
    if {$off < $best && [{*}$mean] <= $goal + $::clock_tolerance} {
      set best $off
      set chosen $master
    }
  }
  if {$chosen eq ""} {
    remove_clock_delay $cell
  } else {
    $cell swapMaster [[ord::get_db] findMaster $chosen]
    incr count
  }
  eval $update

  # the rest by the size of the head buffer
  if {[{*}$mean] < $goal - $::clock_tolerance} {
    set best [expr {abs([{*}$mean] - $goal)}]
    set chosen [[$head getMaster] getName]
    foreach master $::clock_head_cells {
      $head swapMaster [[ord::get_db] findMaster $master]
      eval $update
      set off [expr {abs([{*}$mean] - $goal)}]
      if {$off < $best && [{*}$mean] <= $goal + $::clock_tolerance} {
        set best $off
        set chosen $master
      }
    }
    $head swapMaster [[ord::get_db] findMaster $chosen]
    eval $update
  }
  incr ::clock_delays $count
  puts [format "clock: %s at %.1f ps after" $name [{*}$mean]]
}

# the top's registers behind the root of its own tree, and each partition's
# behind the buffer that feeds its clock pin
proc clock_sides {} {
  set block [ord::get_db_block]
  set sides [list [list top_mean [$block findInst clkbuf_0_clk] top]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [string map {. _} [$inst getName]]
      set head [$block findInst clkbuf_partition_$name]
      if {$head eq "NULL"} {
        error "no clock feed buffer for [$inst getName]"
      }
      lappend sides [list [list partition_mean [$inst findITerm clk]] $head $name]
    }
  }
  return $sides
}

# The partitions' registers and the top's own meet at one mean, so that the
# port budgets, which count from the mean of the registers that a timing run
# sees, are the same in the top's run with the partitions' views and in flat
# timing. The latest side sets the goal and the others are delayed to it.
# Every side hangs on the port buffer's net, so delaying one side changes the
# others' arrival a little, and the sides are settled again, a pass at a
# time, until each lies within the tolerance of the latest.
proc balance_clock {stage update} {
  set ::clock_delays 0
  for {set pass 0} {$pass < $::clock_passes} {incr pass} {
    set goal 0.0
    foreach side [clock_sides] {
      set goal [expr {max($goal, [{*}[lindex $side 0]])}]
    }
    set late [lmap side [clock_sides] {expr {[{*}[lindex $side 0]] < $goal - $::clock_tolerance}}]
    if {1 ni $late} {
      break
    }
    foreach side [clock_sides] {
      lassign $side mean head name
      if {[{*}$mean] < $goal - $::clock_tolerance} {
        settle_clock $mean $head ${name}_${stage}_$pass $goal $update
      }
    }
  }
  foreach side [clock_sides] {
    lassign $side mean head name
    puts [format "clock: %s registers at %.1f ps" $name [{*}$mean]]
  }
  puts [format "clock: goal %.1f ps, %d delay cells in %d passes" $goal $::clock_delays $pass]
}

# cells that drive a side, from its head buffer back to the port buffer
proc side_chain {head} {
  set chain [list $head]
  set cell $head
  while 1 {
    set driver ""
    foreach iterm [[[$cell findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkdelay_* [$driver getName]]} {
      break
    }
    lappend chain $driver
    set cell $driver
  }
  return $chain
}

# On the routed database the sides are brought to one mean again by the
# sizes of the cells that drive them, since a new cell would leave its nets
# without extracted parasitics until they are routed. Each cell of a side's
# chain in turn takes the size that brings the side nearest the goal without
# passing it by more than the tolerance.
proc balance_clock_routed {} {
  set masters [lsort -unique [concat $::clock_trim_cells $::clock_head_cells]]
  for {set pass 0} {$pass < $::clock_passes} {incr pass} {
    set goal 0.0
    foreach side [clock_sides] {
      set goal [expr {max($goal, [{*}[lindex $side 0]])}]
    }
    set late [lmap side [clock_sides] {expr {[{*}[lindex $side 0]] < $goal - $::clock_tolerance}}]
    if {1 ni $late} {
      break
    }
    foreach side [clock_sides] {
      lassign $side mean head name
      if {[{*}$mean] >= $goal - $::clock_tolerance} {
        continue
      }
      puts [format "clock: %s at %.1f ps before, goal %.1f ps" $name [{*}$mean] $goal]
      foreach cell [side_chain $head] {
        set best [expr {abs([{*}$mean] - $goal)}]
        set chosen [[$cell getMaster] getName]
        foreach master $masters {
          $cell swapMaster [[ord::get_db] findMaster $master]
          set off [expr {abs([{*}$mean] - $goal)}]
          if {$off < $best && [{*}$mean] <= $goal + $::clock_tolerance} {
            set best $off
            set chosen $master
          }
        }
        $cell swapMaster [[ord::get_db] findMaster $chosen]
      }
      puts [format "clock: %s at %.1f ps after" $name [{*}$mean]]
    }
  }
  foreach side [clock_sides] {
    lassign $side mean head name
    puts [format "clock: %s registers at %.1f ps on the routed parasitics" $name [{*}$mean]]
  }
}
