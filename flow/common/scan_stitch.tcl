set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the port that clocks a register, found back through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set iterm [[$driver getInst] findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [[$driver getInst] findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan input of a scan flop, or of the mux in front of a flop without a twin
proc scan_input {block inst} {
  set mux [$block findInst "[$inst getName]_scan_mux"]
  if {$mux ne "NULL"} {
    return [$mux findITerm B1]
  }
  return [$inst findITerm SI]
}

# registers by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDFH* $master] && !([string match DFF* $master] && [$block findInst "[$inst getName]_scan_mux"] ne "NULL")} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}
foreach domain [dict keys $domains] {
  if {![dict exists $scan_chains $domain]} {
    error "scan: [llength [dict get $domains $domain]] registers on clock '$domain', which has no chains"
  }
}

# distance from the edge that holds the scan pins, and position along it
proc edge_coordinates {side x y} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    north { return [list [expr {[$die yMax] - $y}] $x] }
    south { return [list [expr {$y - [$die yMin]}] $x] }
    west  { return [list [expr {$x - [$die xMin]}] $y] }
    east  { return [list [expr {[$die xMax] - $x}] $y] }
  }
}

proc nearest_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distances [list \
    north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
}

# serpentine through bands parallel to the edge, outward or back
proc serpentine {flops band direction} {
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 1] / $band}] $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "back"} {
    set keys [lreverse $keys]
  }
  set order {}
  set forward 1
  foreach key $keys {
    set row [lsort -integer -index 2 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    set forward [expr {!$forward}]
    foreach flop $row {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

set report [open $build_dir/scan_chains.txt w]
set band [dbu 2.7]
dict for {domain bits} $scan_chains {
  if {![dict exists $domains $domain]} {
    error "scan: no registers on clock $domain"
  }
  set side [nearest_side [$block findBTerm "scan_in\[[lindex $bits 0]\]"]]
  set flops {}
  foreach flop [dict get $domains $domain] {
    lassign $flop inst x y
    lappend flops [list $inst {*}[edge_coordinates $side $x $y]]
  }
  set flops [lsort -integer -index 2 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $bits])))}]
  if {$per_chain > $scan_chain_limit} {
    error "scan: $per_chain registers a chain on clock $domain, over $scan_chain_limit"
  }

  # each chain takes a strip across the edge, runs away from the edge in one
  # half of it and back in the other, so that both ends lie near its pins
  set start 0
  foreach bit $bits {
    set strip [lrange $flops $start [expr {$start + $per_chain - 1}]]
    incr start $per_chain
    set half [expr {[llength $strip] / 2}]
    set order [concat \
      [serpentine [lrange $strip 0 [expr {$half - 1}]] $band out] \
      [serpentine [lrange $strip $half end] $band back]]

    set previous [port_net $block "scan_in\[$bit\]"]
    foreach inst $order {
      [scan_input $block $inst] connect $previous
      set previous [output_net $block $inst]
    }

    # the chain's last output takes the place of the tie that drove scan_out,
    # behind the port's own buffers
    set sink [$block findBTerm "scan_out\[$bit\]"]
    set net [$sink getNet]
    set load ""
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
    }
    if {$load eq ""} {
      $sink disconnect
      $sink connect $previous
    } else {
      $load disconnect
      $load connect $previous
    }

    puts $report "chain $bit clock $domain length [llength $order] from scan_in\[$bit\] to scan_out\[$bit\]"
    foreach inst $order {
      puts $report "  [$inst getName]"
    }
  }
}
close $report

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "scan: chains written to $build_dir/scan_chains.txt"
