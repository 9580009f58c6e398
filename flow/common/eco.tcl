source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
unset_dont_use $delay_cells

# Routed parasitics, read back from SPEF for each corner: the timer takes an
# extraction in full only that way.
define_process_corner -ext_model_index 0 X
proc annotate_parasitics {path} {
  global corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $path
  foreach corner $corners {
    read_spef -corner $corner $path
  }
}
annotate_parasitics $build_dir/5_route.spef
stage_report $build_dir/5_route.rpt "routed, before the repair on the routed database, extracted parasitics"

# the level's own step on the routed database, ahead of the repair
if {[file exists $flow_dir/$::env(FLOW_LEVEL)/eco.tcl]} {
  source $flow_dir/$::env(FLOW_LEVEL)/eco.tcl
}

# The repair below works only where the routed design misses a limit or
# comes within the block's margins of a slack limit: each changed or added
# cell loses the wires of its nets, which the router then draws again around
# the rest.
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
repair_design
if {[sta::worst_slack_cmd max] < $setup_margin} {
  if {[info exists ::env(FLOW_REPAIR_HOOK)]} {
    source $::env(FLOW_REPAIR_HOOK)
  }
  repair_timing -setup -setup_margin $setup_margin
}
if {[sta::worst_slack_cmd min] < $hold_margin} {
  fix_port_buffers 1
  repair_timing -hold -hold_margin $hold_margin
  fix_port_buffers 0
}


# A port whose net reaches anything but buffers, after setup repair took its
# buffer out, gets a new one beside its pin.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
  if {[llength [lsearch -all -regexp $masters {^(BUF|HB)}]] == [llength $iterms]
      || [llength [lsearch -all -glob $masters TIE*]]} {
    continue
  }
  set name "port_buffer_[string map {[ _ ] _} [$bterm getName]]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] $name]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "eco: buffer $name on port [$bterm getName]"
}

detailed_placement
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
if {[dict size $touched]} {
  global_route
  detailed_route -output_drc $build_dir/final_drc.rpt -verbose 1
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

annotate_parasitics $build_dir/final.spef
stage_report $build_dir/final.rpt "routed and repaired, extracted parasitics"
