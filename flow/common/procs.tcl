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
# order, taking the layers in turn so that neighbours sit on different layers
proc spread_pins {side ports from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set tech [ord::get_db_tech]
  set layer_count [llength $layers]
  for {set j 0} {$j < $layer_count} {incr j} {
    set layer [lindex $layers $j]
    set share {}
    for {set i $j} {$i < [llength $ports]} {incr i $layer_count} {
      lappend share [lindex $ports $i]
    }
    set tracks [free_tracks $layer $side $from $to]
    if {[llength $share] > [llength $tracks]} {
      error "[llength $share] pins on $layer of the $side edge, with [llength $tracks] free tracks"
    }
    set width [microns [[$tech findLayer $layer] getWidth]]
    set length [expr {max(0.2, 4 * $width)}]
    set k 0
    foreach port $share {
      set along [lindex $tracks [expr {int(($k + 0.5) * [llength $tracks] / [llength $share])}]]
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
