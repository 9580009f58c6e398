set side $::env(COMPARE_SIDE)
set results $::env(COMPARE_RESULTS)

proc fail_run {text} {
  puts "FAIL run: the comparison could not run: $text"
  exit 1
}

proc read_lines {path} {
  if {![file readable $path]} {
    fail_run "no file $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

# table of both sides at every corner
if {$side eq "table"} {
  set rows [dict create]
  set shares [dict create]
  set order {}
  set notes {}
  foreach corner $::env(COMPARE_CORNERS) {
    foreach from {view flat} {
      foreach line [read_lines $results/${from}_$corner.txt] {
        set fields [split $line "\t"]
        switch [lindex $fields 0] {
          reference {
            lappend notes [format "%s: port budgets count from %s (early %.1f ps, late %.1f ps)" $corner {*}[lrange $fields 1 3]]
          }
          level {
            lappend notes [format "%s flat: %s registers at %.1f ps on average" $corner {*}[lrange $fields 1 2]]
          }
          share {
            lassign $fields kind instance group direction time first last
            dict set shares [list $instance $group $direction] $corner [list $time $first $last]
          }
          path {
            lassign $fields kind instance group direction check slack start end
            set key [list $instance $group $direction $corner]
            if {![dict exists $rows $key]} {
              lappend order $key
            }
            dict set rows $key $check $from [list $slack $start $end]
          }
          default {
            fail_run "unparsed line in ${from}_$corner.txt: $line"
          }
        }
      }
    }
  }
  if {![llength $order]} {
    fail_run "no path through a partition pin"
  }

  set file [open $::env(COMPARE_OUTPUT) w]
  puts $file "Slack in ps of the worst path through each group of a partition's pins, timed at the top with the"
  puts $file "partitions' views and flat, both under the constraints as read on the view side. A positive"
  puts $file "difference (view - flat) means that the view is optimistic."
  puts $file ""
  foreach note $notes {
    puts $file $note
  }
  puts $file ""
  set header [format "%-9s %-24s %-6s %-3s | %8s %8s %6s | %8s %8s %6s" partition pins dir cor "setup vw" flat diff "hold vw" flat diff]
  puts $file $header
  puts $file [string repeat - [string length $header]]
  set worst [dict create]
  set unmatched 0
  foreach key $order {
    lassign $key instance group direction corner
    set cells {}
    foreach check {setup hold} {
      set view [expr {[dict exists $rows $key $check view] ? [dict get $rows $key $check view] : {}}]
      set flat [expr {[dict exists $rows $key $check flat] ? [dict get $rows $key $check flat] : {}}]
      if {$view eq {} && $flat eq {}} {
        lappend cells [format "%8s %8s %6s" - - -]
        continue
      }
      if {$view eq {} || $flat eq {}} {
        incr unmatched
        lappend cells [format "%8s %8s %6s" [expr {$view eq {} ? "none" : [format %.2f [lindex $view 0]]}] \
          [expr {$flat eq {} ? "none" : [format %.2f [lindex $flat 0]]}] ?]
        continue
      }
      set difference [expr {[lindex $view 0] - [lindex $flat 0]}]
      lappend cells [format "%8.2f %8.2f %6.2f" [lindex $view 0] [lindex $flat 0] $difference]
      set label "[expr {[string match u_slice* $instance] ? "slice" : "merge"}] $check $corner"
      if {![dict exists $worst $label] || $difference > [lindex [dict get $worst $label] 0]} {
        dict set worst $label [list $difference $instance/$group {*}[lrange $flat 1 2]]
      }
    }
    puts $file [format "%-9s %-24s %-6s %-3s | %s | %s" $instance $group $direction $corner {*}$cells]
  }
  puts $file ""
  puts $file "Most optimistic difference of each partition, check and corner, with the flat path:"
  foreach label [lsort [dict keys $worst]] {
    lassign [dict get $worst $label] difference pins start end
    puts $file [format "  %-16s %7.2f ps  %s, from %s to %s" $label $difference $pins $start $end]
  }
  puts $file ""
  puts $file "The top's share of the worst setup path through each group of pins, with views: the delay from the"
  puts $file "top's port or the other partition's pin to this pin, or from this pin onwards."
  puts $file [format "%-9s %-24s %-6s | %s" partition pins dir [join [lmap corner $::env(COMPARE_CORNERS) {format "%7s" $corner}] " "]]
  dict for {key times} $shares {
    set cells {}
    set ends {}
    foreach corner $::env(COMPARE_CORNERS) {
      if {[dict exists $times $corner]} {
        lappend cells [format "%7.1f" [lindex [dict get $times $corner] 0]]
        set ends [lrange [dict get $times $corner] 1 2]
      } else {
        lappend cells [format "%7s" -]
      }
    }
    puts $file [format "%-9s %-24s %-6s | %s   %s to %s" {*}$key [join $cells " "] {*}$ends]
  }
  if {$unmatched} {
    puts $file "$unmatched checks were found on one side only"
  }
  close $file
  puts "wrote $::env(COMPARE_OUTPUT)"
  exit 0
}

set corner $::env(COMPARE_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set parasitics $::env(COMPARE_SPEFS)
set views [expr {$side eq "view" ? $::env(COMPARE_VIEWS) : {}}]
set constraints [expr {$side eq "view" ? $::env(COMPARE_SDC) : "$results/view_$corner.sdc"}]
foreach path [concat $::env(COMPARE_NETLISTS) [dict values $parasitics] $views [list $constraints]] {
  if {![file readable $path]} {
    fail_run "no file $path"
  }
}

# cells, register files and, on the view side, the partitions' views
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
foreach view $views {
  read_liberty $view
}

foreach netlist $::env(COMPARE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(COMPARE_TOP)

dict for {instance spef} $parasitics {
  if {$instance ne "-"} {
    read_spef -path $instance $spef
  }
}
if {[dict exists $parasitics -]} {
  read_spef [dict get $parasitics -]
}

# The top's port budgets count from the register nearest the mean clock
# arrival, which with views is the mean of the top's own registers and flat
# takes in the partitions' too. The flat side therefore reads the constraints
# as the view side resolved them, so that both count from one register.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

set file [open $results/${side}_$corner.txt w]
if {$side eq "view"} {
  write_sdc $results/view_$corner.sdc
  set reference [lindex [at_mean_arrival clk] end]
  puts $file [join [list reference [get_full_name $reference] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]] "\t"]
} else {
  # mean arrival of each level's registers, as the flat timing check counts them
  set levels [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeregfile_* $master] || [string match ICG* $master]} {
      continue
    }
    set level [expr {[regexp {^(u_slice\d|u_merge)/} [get_full_name $pin] -> instance] ? $instance : "the top's"}]
    dict lappend levels $level [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  foreach level [lsort [dict keys $levels]] {
    set times [dict get $levels $level]
    puts $file [join [list level $level [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]] "\t"]
  }
}

# partition pins by bus, without the clock and the pins held by case analysis
set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] in {gsoa_slice gsoa_merge}} {
    lappend partitions [get_full_name $cell]
  }
}
if {[llength $partitions] != 5} {
  fail_run "[llength $partitions] partition instances found, not 5"
}
set held {clk test_mode scan_en VDD VSS}
foreach instance [lsort $partitions] {
  set groups [dict create]
  foreach pin [get_pins $instance/*] {
    regsub {\[\d+\]$} [string range [get_full_name $pin] [string length $instance/] end] {} bus
    if {$bus ni $held} {
      dict lappend groups [list $bus [get_property $pin direction]] $pin
    }
  }
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key bus direction
    foreach check {setup hold} {
      set worst {}
      set share {}
      foreach path_end [find_timing_paths -through [dict get $groups $key] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
          -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq {} || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
          # With views, the path's points outside the partition are the
          # top's own: from a port or the other partition's pin to this pin,
          # or from this pin onwards.
          if {$side eq "view" && $check eq "setup"} {
            set points [get_property $path_end points]
            set share [list [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] \
              [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]]
          }
        }
      }
      if {$worst ne {}} {
        puts $file [join [list path $instance $bus $direction $check {*}$worst] "\t"]
      }
      if {$share ne {}} {
        puts $file [join [list share $instance $bus $direction {*}$share] "\t"]
      }
    }
  }
}
close $file
puts "wrote $results/${side}_$corner.txt"
