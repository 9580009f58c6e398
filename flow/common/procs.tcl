proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# die and core with the rows and tracks of the kit
proc initialize_die {width height margin} {
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
  source $::platform/openRoad/make_tracks.tcl
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# standard cell area of the netlist, each flop counted as the scan flop that replaces it
proc netlist_cell_area {} {
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# settings of another level, read in an interpreter of their own
proc level_settings {level names} {
  set reader [interp create]
  $reader eval [list source $::flow_dir/$level/setup.tcl]
  set values [dict create]
  foreach name $names {
    dict set values $name [$reader eval [list set $name]]
  }
  interp delete $reader
  return $values
}

proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $name"
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# ports of a bus or single pin, lowest bit first
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      lappend bits [list -1 $port]
    } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {$bits eq {}} {
    error "no port $name"
  }
  set ports {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ports [lindex $bit 1]
  }
  return $ports
}

proc expand_ports {names} {
  set ports {}
  foreach name $names {
    lappend ports {*}[port_bits $name]
  }
  return $ports
}

# extent of a block's pins of the given names along one axis
proc pin_span {master ports axis} {
  set low 1e9
  set high -1e9
  foreach mterm [$master getMTerms] {
    regsub {\[\d+\]$} [$mterm getName] {} base
    if {$base ni $ports} {
      continue
    }
    set box [$mterm getBBox]
    if {$axis eq "x"} {
      set low [expr {min($low, [microns [$box xMin]])}]
      set high [expr {max($high, [microns [$box xMax]])}]
    } else {
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
    }
  }
  return [list $low $high]
}

# ports that face a block's pins, in the order in which those pins lie along
# the edge; a port is named as its pin with one prefix swapped for another
proc ports_in_pin_order {master pins from to} {
  set found {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    regsub {\[\d+\]$} $name {} base
    if {$base ni $pins} {
      continue
    }
    set box [$mterm getBBox]
    set along [expr {[$box xMin] + [$box xMax] + [$box yMin] + [$box yMax]}]
    lappend found [list $along [string replace $name 0 [expr {[string length $from] - 1}] $to]]
  }
  set ports {}
  foreach pin [lsort -integer -index 0 $found] {
    lappend ports [lindex $pin 1]
  }
  return $ports
}

# track centres of a layer between two coordinates, leaving out those under
# supply straps of the same layer that reach the edge and those of placed pins
proc free_tracks {layer side from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }

  set die [$block getDieArea]
  set reach [dbu 2.0]
  set clearance [expr {[$tech_layer getSpacing] + [$tech_layer getWidth]}]
  set boxes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia]} {
            lappend boxes $box
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  set taken {}
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ne $layer} {
      continue
    }
    switch $side {
      south { set near [expr {[$box yMin] - [$die yMin] < $reach}] }
      north { set near [expr {[$die yMax] - [$box yMax] < $reach}] }
      west  { set near [expr {[$box xMin] - [$die xMin] < $reach}] }
      east  { set near [expr {[$die xMax] - [$box xMax] < $reach}] }
    }
    if {!$near} {
      continue
    }
    if {$vertical} {
      lappend taken [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    } else {
      lappend taken [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }

  set tracks {}
  foreach line $lines {
    if {$line < [dbu $from] || $line > [dbu $to]} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$line >= [lindex $span 0] && $line <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks [microns $line]
    }
  }
  return $tracks
}

# spreads ports evenly along one edge of the die between two coordinates, in
# order, taking the layers in turn so that neighbours sit on different layers;
# a layer named in pin_density takes pins in proportion to its density there
proc spread_pins {side ports from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set tech [ord::get_db_tech]
  set shares [dict create]
  set weights [dict create]
  foreach layer $layers {
    dict set shares $layer {}
    dict set weights $layer [expr {[info exists ::pin_density] && [dict exists $::pin_density $layer] ? [dict get $::pin_density $layer] : 1.0}]
  }
  foreach port $ports {
    set best ""
    foreach layer $layers {
      set load [expr {([llength [dict get $shares $layer]] + 1) / [dict get $weights $layer]}]
      if {$best eq "" || $load < $lowest} {
        set best $layer
        set lowest $load
      }
    }
    dict lappend shares $best $port
  }

  # each pin takes the free track nearest its even share of the span
  foreach layer $layers {
    set share [dict get $shares $layer]
    set tracks [free_tracks $layer $side $from $to]
    set count [llength $tracks]
    if {[llength $share] > $count} {
      error "[llength $share] pins on $layer of the $side edge, with $count free tracks"
    }
    set width [microns [[$tech findLayer $layer] getWidth]]
    set length [expr {max(0.2, 4 * $width)}]
    set step [expr {($to - $from) / double([llength $share])}]
    set taken [dict create]
    set k 0
    foreach port $share {
      set goal [expr {$from + ($k + 0.5) * $step}]
      set index [nearest_track $tracks $goal]
      for {set offset 0} {$offset < $count} {incr offset} {
        set below [expr {$index - $offset}]
        set above [expr {$index + $offset}]
        set candidates {}
        foreach candidate [list $below $above] {
          if {$candidate >= 0 && $candidate < $count && ![dict exists $taken $candidate]} {
            lappend candidates [list [expr {abs([lindex $tracks $candidate] - $goal)}] $candidate]
          }
        }
        if {[llength $candidates]} {
          set index [lindex [lsort -real -index 0 $candidates] 0 1]
          break
        }
      }
      dict set taken $index 1
      set along [lindex $tracks $index]
      switch $side {
        south { set location [list $along [expr {[microns [$die yMin]] + $length / 2}]] }
        north { set location [list $along [expr {[microns [$die yMax]] - $length / 2}]] }
        west  { set location [list [expr {[microns [$die xMin]] + $length / 2}] $along] }
        east  { set location [list [expr {[microns [$die xMax]] - $length / 2}] $along] }
      }
      if {$side in {south north}} {
        set size [list $width $length]
      } else {
        set size [list $length $width]
      }
      place_pin -pin_name $port -layer $layer -location $location -pin_size $size
      incr k
    }
  }
}

# index of the track nearest a coordinate, in a sorted list of tracks
proc nearest_track {tracks goal} {
  set low 0
  set high [expr {[llength $tracks] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $goal} {
      set low $middle
    } else {
      set high $middle
    }
  }
  if {abs([lindex $tracks $high] - $goal) < abs([lindex $tracks $low] - $goal)} {
    return $high
  }
  return $low
}

# The tree builder would give the register files a tree of their own, clocked
# well before the registers, so their clock pins leave the net while it runs.
# A pin behind its own clock gate leaves the net with that gate, so the gate's
# clock pin is the one that is detached.
proc detach_macro_clocks {pins} {
  set detached {}
  foreach inst [insts_of_master fakeregfile_*] {
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [[driver_of_net $net] getInst]
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set iterm [$driver findITerm CLK]
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend detached $iterm
        $iterm disconnect
      }
    }
  }
  return $detached
}

# Each register file then takes a buffer of its own beside its pins, fed from
# the net above the leaf of the nearest register, so that it is clocked with
# the registers. Its clock pins load 25 fF each, which a leaf net shared with
# registers cannot drive at the clock slew limit.
# the clock pin nearest a point, and its distance
proc nearest_clock_pin {x y clocks} {
  set nearest ""
  set closest 0
  foreach clock $clocks {
    lassign [$clock getAvgXY] found clock_x clock_y
    set distance [expr {abs($clock_x - $x) + abs($clock_y - $y)}]
    if {$nearest eq "" || $distance < $closest} {
      set nearest $clock
      set closest $distance
    }
  }
  return [list $nearest $closest]
}

proc attach_macro_clocks {iterms master} {
  set block [ord::get_db_block]
  set registers {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && [ungated [$clock getNet]]} {
      set leaf_driver ""
      catch {set leaf_driver [[driver_of_net [$clock getNet]] getInst]}
      if {$leaf_driver ne "" && [ungated [[$leaf_driver findITerm A] getNet]]} {
        lappend registers $clock
      }
    }
  }
  set macros [dict create]
  foreach iterm $iterms {
    dict lappend macros [[$iterm getInst] getName] $iterm
  }
  dict for {name pins} $macros {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $pins]}]
    set y [expr {$sum_y / [llength $pins]}]
    lassign [nearest_clock_pin $x $y $registers] nearest closest
    if {$nearest eq ""} {
      error "no register clock pin to hang $name on"
    }
    set feed [[[driver_of_net [$nearest getNet]] getInst] findITerm A]
    if {[string match ICG* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
      foreach iterm $pins {
        $iterm connect [$feed getNet]
      }
      puts [format "clock: gate %s on %s, beside the leaf of %s, %.1f um away" $name [[$feed getNet] getName] \
        [[$nearest getInst] getName] [microns $closest]]
      continue
    }
    set suffix [string map {. _ \\ {} [ _ ] _} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_macro_$suffix]
    set net [odb::dbNet_create $block clknet_macro_$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$feed getNet]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s on %s, beside the leaf of %s, %.1f um away" $name [[$feed getNet] getName] \
      [[$nearest getInst] getName] [microns $closest]]
  }
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# A clock net that carries its port's clock through buffers and an even
# number of inverters. A register file's gate is hung on the net above a
# register's leaf, so that net must be neither gated nor inverted.
proc ungated {net {port ""}} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      if {$port ne "" && [[lindex [$net getBTerms] 0] getName] ne $port} {
        return 0
      }
      return [expr {!$inverted}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    if {[regexp {^(INV|CKINV)} [[$driver getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# cells, threshold voltages, utilization and slack at every loaded corner
proc stage_report {path title} {
  global corners
  set block [ord::get_db_block]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set block_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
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
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set file [open $path w]
  puts $file "design [$block getName], $title"
  puts $file [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]
  puts $file [format "cell area %.1f um2, blocks %.1f um2, core %.1f um2, %.1f%% of the core outside blocks" \
    $cell_area $block_area $core_area [expr {100.0 * $cell_area / ($core_area - $block_area)}]]
  close $file

  report_worst_slack -max -digits 1 >> $path
  report_tns -max -digits 1 >> $path
  report_worst_slack -min -digits 1 >> $path
  report_tns -min -digits 1 >> $path
  foreach corner $corners {
    if {[llength $corners] > 1} {
      set scene [list -corner $corner]
    } else {
      set scene {}
    }
    set file [open $path a]
    puts $file "\n$corner corner"
    close $file
    report_checks -path_delay max {*}$scene -group_path_count 10 -sort_by_slack -format end >> $path
    report_checks -path_delay min {*}$scene -group_path_count 10 -sort_by_slack -format end >> $path
    report_clock_skew {*}$scene -digits 1 >> $path
    report_clock_latency {*}$scene -digits 1 >> $path
  }
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout capacitance slew} -digits 1 >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}

# the first track of a vertical layer at or beyond x, going up or down
proc nearest_track_at {layer x direction} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [$grid getGridX]
  if {$direction eq "down"} {
    set lines [lreverse $lines]
  }
  foreach line $lines {
    set at [microns $line]
    if {($direction eq "up" && $at >= $x - 1e-6) || ($direction eq "down" && $at <= $x + 1e-6)} {
      return $at
    }
  }
  error "no $layer track $direction from $x"
}

# Splits the loads of each clock gate matching a pattern into groups of at most
# size registers by location, each behind a copy of the gate at its centre, so
# that the gate's clock pin sits one stage above its registers. Every copy and
# the gate itself take the given master.
proc split_clock_gates {pattern size master} {
  set master [[ord::get_db] findMaster $master]
  set block [ord::get_db_block]
  set copies 0
  foreach gate [$block getInsts] {
    if {![string match $pattern [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $gate} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set groups [expr {int(ceil([llength $sinks] / double($size)))}]
    if {$groups < 2} {
      continue
    }

    # columns by x, then groups by y within each column
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil([llength $sinks] / double($columns)))}]
    set sinks [lsort -integer -index 1 $sinks]
    set clusters {}
    for {set start 0} {$start < [llength $sinks]} {incr start $per_column} {
      set column [lsort -integer -index 2 [lrange $sinks $start [expr {$start + $per_column - 1}]]]
      for {set first 0} {$first < [llength $column]} {incr first $size} {
        lappend clusters [lrange $column $first [expr {$first + $size - 1}]]
      }
    }

    # the first group stays on the gate, which moves to its centre
    set index 0
    foreach cluster $clusters {
      set sum_x 0
      set sum_y 0
      foreach sink $cluster {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $cluster]}]
      set y [expr {$sum_y / [llength $cluster]}]
      if {$index == 0} {
        set copy $gate
        $gate swapMaster $master
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
        set net [odb::dbNet_create $block "[$output getName]_split$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        foreach sink $cluster {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock: $copies clock gate copies for $pattern, at most $size registers each"
}

# Fixes the buffers of the input ports, or frees them again. Hold repair would
# otherwise turn a port's buffer into a delay cell, which then drives all the
# port's loads.
proc fix_port_buffers {fixed} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch $fixed
      }
    }
  }
}

# OpenROAD's extraction of a DEF, as sign-off and the flat timing check take
# it, with the cut resistances of the database in this session; the router's
# own extraction gives about 15% more capacitance a net
proc signoff_extraction {def spef log} {
  set platform $::platform
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    lappend lefs $platform/lef/$macro.lef
  }
  foreach partition $::partitions {
    lappend lefs $::env(FLOW_ABSTRACTS)/$partition.lef
  }
  set commands [lmap lef $lefs { list read_lef $lef }]
  lappend commands [list read_def $def]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend commands "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  lappend commands {define_process_corner -ext_model_index 0 X} \
    [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] [list write_spef $spef]
  file delete -force $spef
  set script "if {\[catch {\n[join $commands \n]\n} error\]} {\n  puts \"extraction failed: \$error\"\n  exit 1\n}\nexit 0\n"
  if {[catch {exec openroad -no_init -no_splash << $script > $log 2>@1} error] || ![file exists $spef]} {
    error "the extraction failed, see $log: $error"
  }
}
