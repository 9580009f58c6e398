source [file join [file dirname [info script]] init.tcl]

# functional mode at the slow corner
read_db $build_dir/2_place.odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# every endpoint timed and every register clocked
set gaps $build_dir/2_place.gaps.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $gaps
if {[file size $gaps] > 0} {
  puts [read [open $gaps]]
  error "constraints leave endpoints untimed or registers unclocked, see $gaps"
}

# cells, threshold voltages and utilization outside blocks
set block [ord::get_db_block]
set cells 0
set slvt 0
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]

set report $build_dir/2_place.rpt
set file [open $report w]
puts $file "design $design, functional mode, slow corner, placement parasitics"
puts $file [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $file [format "cell area %.1f um2, blocks %.1f um2, core %.1f um2, %.1f%% of the core outside blocks" \
  $cell_area $block_area $core_area [expr {100.0 * $cell_area / ($core_area - $block_area)}]]
close $file

report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
