source [file join [file dirname [info script]] init.tcl]

# static timing only, whose figures do not depend on the thread count
set_thread_count $::env(FLOW_THREADS)

# One file is written for each corner, in a session that loads that corner
# alone, as sign-off does. In release 1.1 one file served every corner, with
# reference pins chosen with three corners loaded, and the slice's file read a
# port path 2.65 ps easier than sign-off at SS.
if {[llength $corners] != 1} {
  error "the hand-off constraints are written one corner a session, not at $corners"
}
read_db $build_dir/final.odb
read_spef $::env(FLOW_PARASITICS)/[string toupper $corner].spef
set scene [[lindex [sta::scenes] 0] name]

# The project's constraints are sourced, not read with read_sdc, so that each
# command keeps the file and line that it came from. Every constraint that
# they set is recorded with its arguments as the tool sees them, and every
# object query with its result, so that the file below names the same objects.
namespace eval standalone {
  variable folder [file dirname [file normalize $::env(FLOW_SDC)]]
  variable commands {}
  variable queries {}
  variable empty {}
}

# The line that called a traced command, when it stands in the project's
# constraints, and the statement that holds it. Commands that the tool's own
# procedures or the helper call are not the project's and are left out.
proc standalone::call_site {} {
  variable folder
  for {set level [info frame]} {$level > 1} {incr level -1} {
    if {[regexp {^standalone::(record|query) } [dict get [info frame $level] cmd]]} {
      break
    }
  }
  set frame [info frame [incr level -1]]
  if {![dict exists $frame file] || [file dirname [dict get $frame file]] ne $folder} {
    return {}
  }
  set line [list [dict get $frame file] [dict get $frame line]]
  for {} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && ![dict exists $frame proc]} {
      return [list $line [list [dict get $frame file] [dict get $frame line]]]
    }
  }
  return {}
}

proc standalone::record {command operation} {
  variable commands
  set site [call_site]
  if {[llength $site]} {
    lappend commands [list $command [lindex $site 1]]
  }
}

proc standalone::query {command code result operation} {
  variable queries
  variable empty
  if {$code != 0 || ![llength [call_site]]} {
    return
  }
  if {$result eq "" && "-quiet" ni $command} {
    lappend empty $command
  }
  dict set queries $result $command
}

set sdc_commands {create_clock create_generated_clock set_clock_groups set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_gating_check set_clock_sense set_case_analysis set_timing_derate
  set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance set_sense set_data_check set_max_time_borrow set_min_pulse_width group_path set_units
  set_operating_conditions set_wire_load_model set_logic_zero set_logic_one set_logic_dc set_port_fanout_number
  set_fanout_load set_resistance set_ideal_network set_ideal_net}
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers}
set traced [concat {*}[lmap pattern {set_* create_* unset_* remove_* reset_* group_path} { info commands $pattern }]]
set object_queries [concat {*}[lmap name $object_queries { info commands $name }]]
foreach command $traced {
  trace add execution $command enter standalone::record
}
foreach command $object_queries {
  trace add execution $command leave standalone::query
}

# the mode's constraints on the built tree, with drivers
set mode $::env(FLOW_MODE)
if {$mode ni {func shift}} {
  error "no mode $mode: the hand-off constraints are written for func and shift"
}
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
source $::env(FLOW_SDC)

foreach command $traced {
  trace remove execution $command enter standalone::record
}
foreach command $object_queries {
  trace remove execution $command leave standalone::query
}
foreach entry $standalone::commands {
  if {[lindex $entry 0 0] ni $sdc_commands} {
    error "[lindex $entry 0 0] in [file tail [lindex $entry 1 0]] line [lindex $entry 1 1] is no constraint that this file writes"
  }
}
if {[llength $standalone::empty]} {
  error "queries of the constraints that match nothing: [join $standalone::empty {; }]"
}
if {![llength $standalone::commands]} {
  error "no constraint was recorded from $::env(FLOW_SDC)"
}

# A query of the constraints is written as it stands where it has no
# options, so that the file keeps the project's patterns. Other objects are
# named in full, ports by whole buses where a bus is taken whole.
proc standalone::object_text {value} {
  variable queries
  if {[dict exists $queries $value]} {
    set query [dict get $queries $value]
    if {![llength [lsearch -all -glob [lrange $query 1 end] -*]]} {
      return "\[$query\]"
    }
  }
  set kinds [lsort -unique [lmap object $value { regsub {^_[0-9a-f]+_p_} $object {} }]]
  if {[llength $kinds] != 1} {
    error "a list of several kinds of object ($kinds) has no plain query"
  }
  switch $kinds {
    Port { return "\[get_ports [patterns [port_names $value]]\]" }
    Pin { return "\[get_pins [patterns [lsort -dictionary [lmap object $value { get_full_name $object }]]]\]" }
    Instance { return "\[get_cells [patterns [lsort -dictionary [lmap object $value { get_full_name $object }]]]\]" }
    Net { return "\[get_nets [patterns [lsort -dictionary [lmap object $value { get_full_name $object }]]]\]" }
    Clock { return "\[get_clocks [patterns [lmap object $value { get_name $object }]]\]" }
    LibertyCell {
      return "\[get_lib_cells [patterns [lmap object $value { string cat [get_name [get_property $object library]] / [get_name $object] }]]\]"
    }
  }
  error "no query for objects of kind $kinds"
}

# names in braces, unless a single plain name
proc standalone::patterns {names} {
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_]+$} [lindex $names 0]]} {
    return [lindex $names 0]
  }
  foreach name $names {
    if {[regexp {[{}\\\s]} $name]} {
      error "name $name needs escapes that the file does not write"
    }
  }
  return "{[join $names]}"
}

proc standalone::port_names {ports} {
  set names [lsort -dictionary -unique [lmap port $ports { get_full_name $port }]]
  set buses [dict create]
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    }
  }
  set written {}
  set done [dict create]
  foreach name $names {
    if {![regexp {^(.+)\[\d+\]$} $name -> bus]} {
      lappend written $name
      continue
    }
    if {[dict exists $done $bus]} {
      continue
    }
    set whole [lsort -dictionary [lmap port [get_ports -quiet "$bus\[*\]"] { get_full_name $port }]]
    if {$whole eq [dict get $buses $bus]} {
      lappend written "$bus\[*\]"
      dict set done $bus 1
    } else {
      lappend written $name
    }
  }
  return $written
}

proc standalone::is_object_list {value} {
  if {![llength $value]} {
    return 0
  }
  foreach element $value {
    if {![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} $element]} {
      return 0
    }
  }
  return 1
}

proc standalone::command_text {command} {
  set words [list [lindex $command 0]]
  foreach argument [lrange $command 1 end] {
    if {[is_object_list $argument]} {
      lappend words [object_text $argument]
    } else {
      lappend words [list $argument]
    }
  }
  return [join $words]
}

# A comment block of the project's constraints: the lines right above the
# statement, or above the run of statements that it closes.
proc standalone::comment_above {site} {
  lassign $site path line
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set block {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq "" || [string match "\}*" $text]} {
      break
    }
    if {[string match "#*" $text]} {
      set block [linsert $block 0 $text]
    } elseif {[llength $block]} {
      break
    }
  }
  return $block
}

# the label of the group that holds a statement: a short comment that opens its paragraph
proc standalone::group_label {site} {
  lassign $site path line
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  for {set index [expr {$line - 1}]} {$index >= 0} {incr index -1} {
    if {$index == 0 || [string trim [lindex $lines $index-1]] eq ""} {
      set text [string trim [lindex $lines $index]]
      if {[regexp {^#\s*(.+)$} $text -> label] && [llength [split $label]] <= 5 && ![string match *. $label]} {
        return "# $label"
      }
      return ""
    }
  }
  return ""
}

# early and late clock arrival at a register clock pin, and their midpoint
proc standalone::arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin] at $corner: $text"
  }
  return [expr {($early + $late) / 2.0}]
}

# Port delays are written once for each port and side, as the constraints
# leave them after every later command has replaced an earlier value.
proc standalone::port_delays {commands} {
  set ports [dict create]
  foreach command $commands {
    set direction [lindex $command 0]
    set clock ""
    set reference ""
    set sides {max min}
    set rest {}
    for {set index 1} {$index < [llength $command]} {incr index} {
      set word [lindex $command $index]
      switch -- $word {
        -clock { set clock [lindex $command [incr index]] }
        -reference_pin { set reference [lindex $command [incr index]] }
        -max - -min { set sides [string range $word 1 end] }
        default {
          if {[string match -* $word]} {
            error "$direction with $word is not written: $command"
          }
          lappend rest $word
        }
      }
    }
    if {[llength $rest] != 2} {
      error "$direction without one delay and one list of ports: $command"
    }
    lassign $rest delay objects
    if {[is_object_list $clock]} {
      set clock [get_name $clock]
    }
    foreach port $objects {
      set key [list $direction $port]
      if {[dict exists $ports $key] && [lrange [dict get $ports $key] 0 1] ne [list $clock $reference]} {
        error "[get_full_name $port] has delays against two clocks or reference pins"
      }
      if {![dict exists $ports $key]} {
        dict set ports $key [list $clock $reference {} {}]
      }
      set entry [dict get $ports $key]
      foreach side $sides {
        lset entry [expr {$side eq "max" ? 2 : 3}] $delay
      }
      dict set ports $key $entry
    }
  }
  set groups [dict create]
  dict for {key entry} $ports {
    dict lappend groups [list [lindex $key 0] {*}$entry] [lindex $key 1]
  }
  return $groups
}

set exceptions {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path set_disable_timing
  set_clock_groups set_clock_sense set_sense set_data_check}
set delay_commands {set_input_delay set_output_delay}
with_output_to_variable units report_units
if {![regexp {time 1(\w+)} $units -> time_unit] || ![regexp {capacitance 1(\w+)} $units -> capacitance_unit]} {
  error "units not read: $units"
}
set groups [standalone::port_delays [lmap entry $standalone::commands {
  if {[lindex $entry 0 0] ni $delay_commands} continue
  lindex $entry 0
}]]

# The reference pin of each clock is the one that sign-off took at this mode
# and corner, read from the constraints that its run wrote out. The nearest
# registers lie within a fraction of a picosecond of the mean on either side,
# so this tool's timer, whose arrivals differ from sign-off's by about as
# much, chose other pins, and the merge's file read up to 0.54 ps easier.
set signoff_pins [dict create]
set file [open $::env(FLOW_SIGNOFF_SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    if {[dict exists $signoff_pins $clock] && [dict get $signoff_pins $clock] ne $pin} {
      error "sign-off's constraints give clock $clock the reference pins [dict get $signoff_pins $clock] and $pin"
    }
    dict set signoff_pins $clock $pin
  }
}
close $file
proc standalone::signoff_pin {clock} {
  if {![dict exists $::signoff_pins $clock]} {
    error "sign-off's constraints $::env(FLOW_SIGNOFF_SDC) give clock $clock no reference pin"
  }
  set pin [get_pins -quiet [dict get $::signoff_pins $clock]]
  if {[llength $pin] != 1} {
    error "sign-off's reference pin [dict get $::signoff_pins $clock] is not in this netlist"
  }
  return $pin
}

set output [open $::env(FLOW_STANDALONE_SDC) w]
puts $output "# $design, revision $::env(FLOW_REVISION), mode $mode, corner [string toupper $corner]: written by flow/common/standalone_sdc.tcl from the routed database and its sign-off parasitics"
puts $output "set_units -time $time_unit -capacitance $capacitance_unit"
set label ""
set reason {}
set referenced {}
set clocks_done 0
set delays_done 0
foreach entry $standalone::commands {
  lassign $entry command site
  set name [lindex $command 0]

  # the tree is built, so every clock is propagated once they are all defined
  if {!$clocks_done && $name ni {create_clock create_generated_clock set_clock_uncertainty}} {
    puts $output "set_propagated_clock \[all_clocks\]"
    set clocks_done 1
  }

  if {$name in $delay_commands && $delays_done} {
    continue
  }
  set group [standalone::group_label $site]
  if {$group ne "" && $group ne $label} {
    puts $output "\n$group"
    set label $group
    set reason {}
  }

  # every port delay in one place, with the arrival of its register clock pin
  if {$name in $delay_commands} {
    dict for {signature ports} $groups {
      lassign $signature direction clock reference maximum minimum
      set options [list -clock $clock]
      if {$reference ne ""} {
        set reference [standalone::signoff_pin $clock]
        lappend options -reference_pin "\[get_pins [standalone::patterns [list [get_full_name $reference]]]\]"
        if {![dict exists $referenced $reference]} {
          set times {}
          set means {}
          set time [format %.1f [standalone::arrival $reference $clock $scene]]
          set mean [format %.1f [mean_clock_arrival $clock]]
          puts $output "# $clock reaches [get_full_name $reference] at $time ps (register mean $mean ps)"
          dict set referenced $reference 1
        }
      }
      set targets [standalone::object_text $ports]
      foreach side {max min} delay [list $maximum $minimum] {
        if {$delay ne ""} {
          puts $output [join [list $direction {*}$options -$side $delay $targets]]
        }
      }
    }
    set delays_done 1
    continue
  }

  # every exception carries the reason that the project gives for it
  set text [standalone::command_text $command]
  set instance_derate [expr {$name eq "set_timing_derate" && [standalone::is_object_list [lindex $command end]]}]
  if {$name in $exceptions || $instance_derate} {
    set block [standalone::comment_above $site]
    if {![llength $block]} {
      error "no reason above [file tail [lindex $site 0]] line [lindex $site 1]: $text"
    }
    if {[lindex $block 0] eq $label} {
      set block [lrange $block 1 end]
    }
    if {[llength $block] && $block ne $reason} {
      puts $output [join $block "\n"]
    }
    set reason $block
  } else {
    set reason {}
  }
  puts $output $text
}
close $output
puts "wrote $::env(FLOW_STANDALONE_SDC): [llength $standalone::commands] constraints of $::env(FLOW_SDC), reference pins [lmap pin [dict keys $referenced] { get_full_name $pin }]"
