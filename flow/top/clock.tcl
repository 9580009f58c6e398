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

# Spare flops have no path to time, so they stay off the tree while it is
# built and then hang on the leaf of the nearest register.
set spare_clocks {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    lappend spare_clocks [$inst findITerm CLK]
    [$inst findITerm CLK] disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew

set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [$clock getNet] ne "NULL" && [ungated [$clock getNet] clk]} {
    lappend leaves $clock
  }
}
foreach spare $spare_clocks {
  lassign [$spare getAvgXY] found x y
  lassign [nearest_clock_pin $x $y $leaves] nearest closest
  $spare connect [$nearest getNet]
  puts [format "clock: %s on %s, %.1f um from %s" [[$spare getInst] getName] [[$nearest getNet] getName] \
    [microns $closest] [[$nearest getInst] getName]]
}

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

source $flow_dir/top/balance.tcl
set ::clock_tree_built 1
balance_clock cts {detailed_placement; estimate_parasitics -placement}
