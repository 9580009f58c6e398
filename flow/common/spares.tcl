# Spare cells for metal-only changes. Each unit named in spare_units gets its
# groups where its control registers lie after global placement, so that a
# late change finds spares among the logic that it touches. Gates and ties are
# dont_touch, so repair leaves them as placed. The spare flops stay free,
# because the tree builder stops at a dont_touch sink.
set db [ord::get_db]
set block [ord::get_db_block]

# The kit has no 2:1 mux cell, so an AO22 with one of the group's inverters on
# its select stands in for one. The specification derives the mix.
set spare_mix {
  INVx1 4 NAND2x1 2 NAND3x1 1 NOR2x1 2 NOR3x1 1 AOI21x1 2 AOI22x1 1
  OAI21x1 2 OAI22x1 2 AO22x1 1 BUFx2 3 HB2xp67 2 SDFHx1 1
}
set spare_flavor L
set spare_clock clk

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  return $master
}

proc spare_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# groups of one unit: k-means on its registers, seeded in order along x; each
# group then stands on the register among sites that is nearest its center
proc spare_centers {points sites count} {
  set points [lsort -integer -index 0 $points]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centers $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set moved {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sx sy n
      if {$n == 0} {
        lappend moved [lindex $centers $index]
      } else {
        lappend moved [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
    if {$moved eq $centers} {
      break
    }
    set centers $moved
  }

  set medoids {}
  foreach center $centers {
    lassign $center cx cy
    set best ""
    set best_distance -1
    foreach point $sites {
      if {$point in $medoids} {
        continue
      }
      lassign $point x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $point
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: fewer sites than groups"
    }
    lappend medoids $best
  }
  return $medoids
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: $spare_clock or scan_en has no net"
}

# Groups stand only on registers clear of every block by spare_clearance, so
# that none lands in a channel, a macro halo or the top's bus corridor, where
# a unit's registers may reach out to its ports.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks [$inst getBBox]
  }
}
proc clear_of_blocks {x y blocks clearance} {
  foreach box $blocks {
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {hypot($dx, $dy) < $clearance} {
      return 0
    }
  }
  return 1
}

# registers of each unit, by name prefix
set registers [dict create]
set sites [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {unit prefixes count} $spare_units {
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        lassign [$inst getLocation] x y
        dict lappend registers $unit [list $x $y]
        if {[clear_of_blocks $x $y $blocks [dbu $spare_clearance]]} {
          dict lappend sites $unit [list $x $y]
        }
      }
    }
  }
}

set report [open $build_dir/spares.txt w]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set created 0
foreach {unit prefixes count} $spare_units {
  if {![dict exists $sites $unit]} {
    error "spares: no register of unit $unit matches $prefixes clear of the blocks"
  }
  set group 0
  foreach center [spare_centers [dict get $registers $unit] [dict get $sites $unit] $count] {
    lassign $center cx cy
    set prefix spare_${unit}${group}
    set low [spare_net ${prefix}_low]
    set high [spare_net ${prefix}_high]

    # cells of the group in two rows around the center, for the legalizer
    set cells [list TIELOx1 tie_low TIEHIx1 tie_high]
    foreach {kind number} $spare_mix {
      for {set index 0} {$index < $number} {incr index} {
        lappend cells $kind [string tolower $kind]_$index
      }
    }
    set offset 0
    set row 0
    set contents {}
    foreach {kind suffix} $cells {
      set master [spare_master ${kind}_ASAP7_75t_$spare_flavor]
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      set x [expr {int($cx + $offset - 10 * $site_width)}]
      set y [expr {int($cy + ($row - 0.5) * $row_height)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$row} {
        set offset [expr {$offset + [$master getWidth]}]
      }
      set row [expr {!$row}]
      incr created
      lappend contents $kind

      # Inverting gates take their inputs high and the others low, so that
      # every spare output rests low and both ties have loads.
      switch -glob $kind {
        TIELO* {
          [$inst findITerm L] connect $low
        }
        TIEHI* {
          [$inst findITerm H] connect $high
        }
        SDFH* {
          [$inst findITerm D] connect $low
          [$inst findITerm SE] connect $scan_enable
          [$inst findITerm CLK] connect $clock_net
        }
        default {
          set level [expr {[regexp {^(INV|NAND|NOR|AOI|OAI)} $kind] ? $high : $low}]
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $level
            }
          }
        }
      }
      if {![string match SDFH* $kind]} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts $report [format "%s unit %s at %.2f %.2f: %s" $prefix $unit [microns $cx] [microns $cy] [join $contents " "]]
    incr group
  }
}
close $report
puts "spares: $created cells in [expr {[llength $spare_units] / 3}] units, listed in $build_dir/spares.txt"
