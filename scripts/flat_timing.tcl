set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set netlists $::env(FLAT_NETLISTS)
set parasitics $::env(FLAT_SPEFS)
set sdc $::env(FLAT_SDC)
set platform $::env(FLOW_HOME)/platforms/asap7

source [file join [file dirname [info script]] timer_common.tcl]

foreach path [concat $netlists [dict values $parasitics] [list $sdc]] {
  if {![file readable $path]} {
    fail_run "no file $path"
  }
}

# cells and register files at the corner
set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}
foreach flavor {RVT LVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      fail_run "no single $group $flavor library at $corner"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib

# every level's netlist, linked at the top
foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top

# each partition instance's parasitics under its path, the top's last
dict for {instance spef} $parasitics {
  if {$instance eq "-"} {
    continue
  }
  read_spef -path $instance $spef
}
if {[dict exists $parasitics -]} {
  read_spef [dict get $parasitics -]
}

# the mode's constraints on the built tree
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The register files have only a typical view, so they are derated by 10%
# either way, as in each partition's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# parasitics on every net that has a load
proc loaded_net {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail_run "unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
    return ""
  }
  return $net
}

# a net that reaches a partition pin, seen from either side
proc at_partition_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      return 1
    }
  }
  set same [get_pins -quiet [get_full_name $net]]
  return [expr {$same ne "" && [get_property $same is_hierarchical]}]
}

set missing {}
set split {}
set kind ""
foreach line [split [report_text {report_parasitic_annotation -report_unannotated}] "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partially]} {
    set kind [expr {$partially eq "" ? "none" : "partial"}]
    continue
  }
  if {$line eq "" || $kind eq ""} {
    continue
  }
  set net [loaded_net [string map {"\\" ""} $line]]
  if {$net eq ""} {
    continue
  }
  # Each level's parasitics end at the partition's pins, and the timer does
  # not join the two sides of a net that crosses them.
  if {$kind eq "partial" && [at_partition_pin $net]} {
    lappend split $line
  } else {
    lappend missing $line
  }
}
if {$kind ne "partial"} {
  fail_run "the parasitic annotation report was not read"
}
check parasitics [expr {[llength $missing] == 0}] \
  "[llength $missing] drivers of loaded nets without parasitics[expr {[llength $missing] ? ", such as [lindex $missing 0]" : ""}]"
if {[llength $split]} {
  puts "NOTE parasitics: [llength $split] nets cross a partition pin and carry the parasitics of one side at their driver, such as [lindex $split 0]"
}

# setup and hold
lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
check setup [expr {$setup_wns >= 0}] "worst slack $setup_wns ps, total $setup_tns ps"
check hold [expr {$hold_wns >= 0}] "worst slack $hold_wns ps, total $hold_tns ps"
if {$setup_wns < 0} {
  report_checks -path_delay max -group_path_count 3 -digits 1
}
if {$hold_wns < 0} {
  report_checks -path_delay min -group_path_count 3 -digits 1
}

# clock arrival at every flop of each level, midway between early and late
proc level_of {name} {
  return [expr {[regexp {^(u_slice\d|u_merge)/} $name -> instance] ? $instance : "top"}]
}
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $name] {
    # the register files and clock gates are no sinks of the tree
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile_* $master] || [string match ICG* $master]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict lappend arrivals $name [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
  }
}
if {![dict size $arrivals]} {
  fail_run "no register has a clock arrival"
}

# registers that launch to an output or capture from an input of the mode
set held {test_mode}
if {$mode eq "func"} {
  lappend held scan_en
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $held} {
    lappend inputs $port
  }
}
# The endpoints and startpoints of timed paths are taken from the reports,
# because the fanout commands stop at the partitions' pins.
set at_ports {}
set group ""
foreach line [split [report_text [list report_checks -from $inputs -group_path_count 1000000 -endpoint_path_count 1 -format end]] "\n"] {
  regexp {group (\S+)$} $line -> group
  if {$group ne "asynchronous" && [regexp {^(\S+/\S+) \(\S+\)\s+-?[0-9.]} $line -> pin]} {
    dict set at_ports [string range $pin 0 [string last / $pin]-1] 1
  }
}
foreach line [split [report_text [list report_checks -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1 -format summary]] "\n"] {
  if {[regexp {^(\S+/\S+) \(} $line -> pin]} {
    dict set at_ports [string range $pin 0 [string last / $pin]-1] 1
  }
}

foreach clock [dict keys $arrivals] {
  set period [get_property [get_clocks $clock] period]
  # a port register may lie 5% of the period from the mean arrival, and never less than 30 ps
  set limit [expr {max(0.05 * $period, 30.0)}]
  set levels {}
  set all {}
  foreach entry [dict get $arrivals $clock] {
    lassign $entry name time
    dict lappend levels [level_of $name] $time
    lappend all $time
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  foreach level [lsort [dict keys $levels]] {
    set times [dict get $levels $level]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "INFO clock %s %s: %d flops, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $clock $level [llength $times] $low $high $average [expr {$high - $low}]]
  }
  set worst 0.0
  set worst_name ""
  set counted 0
  foreach entry [dict get $arrivals $clock] {
    lassign $entry name time
    if {![dict exists $at_ports [string range $name 0 [string last / $name]-1]]} {
      continue
    }
    incr counted
    if {abs($time - $mean) > $worst} {
      set worst [expr {abs($time - $mean)}]
      set worst_name $name
    }
  }
  puts [format "INFO clock %s: %d flops, mean insertion %.1f ps, skew %.1f ps" $clock [llength $all] $mean \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  check port_skew/$clock [expr {$worst <= $limit}] \
    [format "%d port flops, farthest %.1f ps from the mean (%s), limit %.1f ps" $counted $worst $worst_name $limit]
}

puts "FIGURE flat_setup_wns_ps $setup_wns"
puts "FIGURE flat_setup_tns_ps $setup_tns"
puts "FIGURE flat_hold_wns_ps $hold_wns"
puts "FIGURE flat_hold_tns_ps $hold_tns"
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
