set top $::env(READBACK_TOP)
set corner $::env(READBACK_CORNER)
set netlist $::env(READBACK_NETLIST)
set parasitics $::env(READBACK_SPEF)
set sdc $::env(READBACK_SDC)
set partition_views $::env(READBACK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

source [file join [file dirname [info script]] timer_common.tcl]

foreach path [concat [list $netlist $parasitics $sdc] $partition_views] {
  if {![file readable $path]} {
    fail_run "no file $path"
  }
}

# plain SDC: every statement and every bracketed query is a constraint command or an object query
set allowed {set_units create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_gating_check set_clock_sense set_case_analysis set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance set_sense set_data_check set_max_time_borrow set_min_pulse_width group_path
  set_operating_conditions set_wire_load_model set_logic_zero set_logic_one set_logic_dc set_port_fanout_number
  set_fanout_load set_resistance set_ideal_network set_ideal_net current_design}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs all_inputs
  all_outputs all_clocks all_registers}
set file [open $sdc]
set line_number 0
set foreign {}
foreach line [split [read $file] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set words [concat [lindex [split $line] 0] [lmap {match word} [regexp -all -inline {\[([A-Za-z_]\w*)} $line] { set word }]]
  foreach word $words {
    if {$word ni $allowed && $word ni $queries} {
      lappend foreign "line $line_number: $word"
    }
  }
  if {[string first "\$" [regsub -all {\{[^\}]*\}} $line {}]] >= 0} {
    lappend foreign "line $line_number: a variable"
  }
}
close $file
check plain [expr {[llength $foreign] == 0}] \
  "[llength $foreign] words that are no SDC command or object query[expr {[llength $foreign] ? ", such as [lindex $foreign 0]" : ""}]"

# cells and register files at the corner, then the partitions' views
set libraries {}
set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}
foreach flavor {RVT LVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release.lib*]
    if {[llength $found] != 1} {
      fail_run "no single $group $flavor library at $corner"
    }
    lappend libraries [lindex $found 0]
  }
}
lappend libraries $platform/lib/NLDM/fakeregfile_128x64.lib $platform/lib/NLDM/fakeregfile_32x46.lib {*}$partition_views
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail_run "$library: $message"
  }
}

# hand-off netlist and parasitics
if {[catch {read_verilog $netlist} message] || [catch {link_design $top} message]} {
  fail_run "$top does not link: $message"
}
if {[catch {read_spef $parasitics} message]} {
  fail_run "$parasitics: $message"
}

# the file alone, in a session that has no mode and no helper
unset -nocomplain ::env(SIGNOFF_MODE)
set text [report_text [list read_sdc $sdc]]
set faults [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
check sdc [expr {[llength $faults] == 0}] \
  "[llength $faults] warnings or errors while reading[expr {[llength $faults] ? ", such as [lindex $faults 0]" : ""}]"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {![llength [all_clocks]]} {
  fail_run "the file defines no clock"
}

# every endpoint timed and every register clocked
set text [report_text {check_setup -verbose -unconstrained_endpoints -no_clock}]
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  set unconstrained $count
}
set gaps [lsearch -all -inline -regexp [split $text "\n"] {^Warning}]
check constrained [expr {[llength $gaps] == 0}] \
  "$unconstrained unconstrained endpoints, [llength $gaps] findings of check_setup[expr {[llength $gaps] ? ", such as [lindex $gaps 0]" : ""}]"
if {[llength $gaps]} {
  puts [join [lrange [split $text "\n"] 0 40] "\n"]
}

# the other findings, such as an input that a max delay alone bounds, are noted
set text [report_text {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    puts "NOTE check_setup: [string trim $line]"
  }
}

# setup and hold
lassign [slack_figures] setup_wns setup_tns hold_wns hold_tns
puts "INFO setup: worst slack $setup_wns ps, total $setup_tns ps"
puts "INFO hold: worst slack $hold_wns ps, total $hold_tns ps"

puts "FIGURE setup_wns_ps $setup_wns"
puts "FIGURE hold_wns_ps $hold_wns"
puts "FIGURE unconstrained_endpoints $unconstrained"
puts "FIGURE sdc_warnings [llength $faults]"
puts "[expr {$failures ? "FAILED" : "PASSED"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
