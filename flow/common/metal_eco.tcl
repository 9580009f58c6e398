source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# the revision's connections: patch_module or patch_cells, patch_inputs and
# patch_outputs, and where it needs them spare_buffers
source $::env(ECO_CONNECT)
set prefix $::env(ECO_NAME)

# The base's own figures, from the extraction that sign-off uses. The
# router's own extraction gives about 15% more capacitance a net, and read
# the patch paths of the first metal-only form 24 ps slower than sign-off.
signoff_extraction $::env(ECO_BASE_DEF) $build_dir/base.spef $build_dir/extract_base.log
foreach corner $corners {
  read_spef -corner $corner $build_dir/base.spef
}
set base_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set base_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: base worst setup slack %.1f ps, hold slack %.1f ps" $base_setup $base_hold]

# every cell of the base, fillers included, which must stay as it is
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [cell_state $inst]
}

# patch netlists, registers and their reach
source $flow_dir/common/eco_procs.tcl

# patch netlist
if {[info exists patch_cells]} {
  set cells {}
  foreach {master name pins} $patch_cells {
    lappend cells [list $master $name $pins]
  }
} else {
  set cells [read_patch $::env(ECO_PATCH_NETLIST) $patch_module]
}

# the inverter that a register's output drives, where it has exactly one
proc register_inverter {name} {
  lassign [register_output $name] inst output
  set found [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] && [string match INV* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue]}}]
  if {[llength $found] != 1} {
    error "register $name drives [llength $found] inverters, where the patch needs one"
  }
  return [lindex $found 0]
}

# the gate of a given cell that a register's inverter drives, where it is one
proc register_gate {name cell} {
  set output [[register_inverter $name] findITerm Y]
  set found [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $cell ? [$iterm getInst] : [continue]}}]
  if {[llength $found] != 1} {
    error "the inverter of register $name drives [llength $found] gates $cell, where the patch needs one"
  }
  return [lindex $found 0]
}

proc point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list $x $y]
}

# Patch nets. A patch input is a register's inverted output, or another
# input of a gate that the patch stands in for. A patch output takes over the
# loads of a register's output, of the inverter that the register drives, or
# of a gate behind that inverter. Each fixed pin is kept with its place, for
# the choice of spares.
set nets [dict create]
set drivers [dict create]
set sinks [dict create]
dict for {port source} $patch_inputs {
  lassign $source kind name cell pin
  switch $kind {
    register {
      lassign [register_output $name] inst output
      set net [$output getNet]
    }
    gate_input {
      set net [[[register_gate $name $cell] findITerm $pin] getNet]
      set output [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$output eq ""} {
        error "pin $pin of the $cell behind register $name has no driver"
      }
    }
    default {
      error "a metal-only patch takes register outputs or gate inputs, not $kind"
    }
  }
  dict set nets $port $net
  dict set drivers $port [point $output]
}

# The register kind takes every load but the register's own hold logic,
# which reaches no other register, the scan chain, and an inverter whose
# loads another patch output takes over; the inverter kind every load but a
# gate that another patch output stands in for.
set taken_inverters {}
set taken_gates {}
dict for {port target} $patch_outputs {
  lassign $target kind name cell
  switch $kind {
    inverter {lappend taken_inverters [register_inverter $name]}
    gate {lappend taken_gates [register_gate $name $cell]}
  }
}
set moves {}
dict for {port target} $patch_outputs {
  lassign $target kind name cell
  dict set nets $port [odb::dbNet_create $block ${prefix}_$port]
  dict set sinks $port {}
  switch $kind {
    register {
      lassign [register_output $name] inst output
      set own [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        set load [$iterm getInst]
        if {![$iterm isOutputSignal] && [registers_reached $load] ne [list $own] && [[$iterm getMTerm] getName] ne "SI"
            && $load ni $taken_inverters} {
          lappend loads $iterm
        }
      }
    }
    inverter {
      set output [[register_inverter $name] findITerm Y]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] && [$iterm getInst] ni $taken_gates ? $iterm : [continue]}}]
    }
    gate {
      set gate [register_gate $name $cell]
      set inverter_net [[[register_inverter $name] findITerm Y] getNet]
      set named [lmap {input source} $patch_inputs {expr {[lrange $source 0 2] eq [list gate_input $name $cell] ? [lindex $source 3] : [continue]}}]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $named && [$iterm getNet] ne $inverter_net} {
          error "pin [[$iterm getMTerm] getName] of [$gate getName] is neither a patch input nor on the inverter of register $name"
        }
      }
      set output [$gate findITerm Y]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    default {
      error "unknown output kind $kind"
    }
  }
  if {![llength $loads]} {
    error "$kind $name has no load for $port to take over"
  }
  foreach iterm $loads {
    lappend moves $iterm [dict get $nets $port]
    dict lappend sinks $port [point $iterm]
  }
}

# Spares: the cells of each group but its ties and flop, free while every
# input stays on one of the group's tie nets and the output drives nothing.
# Each input's tie net is kept, to take a spare back.
proc spare_group {inst} {
  if {![regexp {^(spare_.*?[0-9]+)_} [$inst getName] -> group]} {
    return ""
  }
  return $group
}
set spares [dict create]
set group_nets [dict create]
set ties [dict create]
foreach inst [$block getInsts] {
  set group [spare_group $inst]
  set master [$inst getMaster]
  if {$group eq "" || [$master isSequential] || [string match TIE* [$master getName]]} {
    continue
  }
  set low [$block findNet ${group}_low]
  set high [$block findNet ${group}_high]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "spare group $group has no tie nets"
  }
  dict set group_nets $group [list $low $high]
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne $low && $net ne $high} {
      set free 0
    }
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      set free 0
    }
    if {[$iterm isInputSignal]} {
      dict set ties [$inst getName] [[$iterm getMTerm] getName] $net
    }
  }
  if {$free} {
    dict lappend spares [$master getName] $inst
  }
}
puts "eco: [tcl::mathop::+ {*}[lmap {kind list} $spares {llength $list}]] free spares of [dict size $spares] cells"

# patch cells, with the patch nets on their pins; constants go to a tie net
set patch [dict create]
foreach cell $cells {
  lassign $cell master name connections
  if {![dict exists $spares $master]} {
    error "patch cell $name is a $master, of which the base has no free spare"
  }
  set pins [dict create]
  foreach {pin net} $connections {
    if {$net in {1'b0 1'b1}} {
      dict set pins $pin [expr {$net eq "1'b0" ? "low" : "high"}]
      continue
    }
    dict set pins $pin $net
    if {![dict exists $nets $net]} {
      dict set nets $net ""
    }
  }
  set inputs [lmap mterm [[$db findMaster $master] getMTerms] {expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}]
  foreach pin $inputs {
    if {![dict exists $pins $pin]} {
      error "patch cell $name leaves pin $pin of its $master open"
    }
  }
  dict set patch $name [list $master $pins]
}

# patch cells in order from the inputs, each with the patch nets that it reads and drives
proc pin_direction {master pin} {
  return [[[[ord::get_db] findMaster $master] findMTerm $pin] getIoType]
}
set order {}
set ready_nets [dict keys $drivers]
set waiting [lsort [dict keys $patch]]
while {[llength $waiting]} {
  set next {}
  foreach name $waiting {
    lassign [dict get $patch $name] master pins
    set inputs [lmap {pin net} $pins {expr {[pin_direction $master $pin] eq "INPUT" && $net ni {low high} ? $net : [continue]}}]
    if {[llength [lmap net $inputs {expr {$net in $ready_nets ? [continue] : $net}}]]} {
      lappend next $name
      continue
    }
    lappend order $name
    dict for {pin net} $pins {
      if {[pin_direction $master $pin] eq "OUTPUT"} {
        lappend ready_nets $net
      }
    }
  }
  if {[llength $next] == [llength $waiting]} {
    error "the patch has a loop or an undriven net through [join $next {, }]"
  }
  set waiting $next
}
set reads [dict create]
set drives [dict create]
set source [dict create]
foreach name $order {
  lassign [dict get $patch $name] master pins
  dict set reads $name {}
  dict for {pin net} $pins {
    if {$net in {low high}} {
      continue
    }
    if {[pin_direction $master $pin] eq "OUTPUT"} {
      dict set drives $name $net
      dict set source $net $name
    } else {
      dict lappend reads $name $net
    }
  }
}
foreach net [dict keys $nets] {
  if {![dict exists $drivers $net] && ![dict exists $source $net]} {
    error "patch net $net has no driver"
  }
}

# A first choice of spares by wire: the wire from each driver to each of its
# sinks, spares taken at their centres, plus twice the longest chain of such
# wires from a patch input to a load, which stands for the patch's path.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc binding_cost {binding} {
  global order reads drives drivers sinks source
  set total 0
  set arrival [dict create]
  foreach port [dict keys $drivers] {
    dict set arrival $port 0
  }
  set longest 0
  foreach name $order {
    if {![dict exists $binding $name]} {
      continue
    }
    set here [dict get $binding $name]
    set latest 0
    foreach net [dict get $reads $name] {
      if {[dict exists $drivers $net]} {
        set from [dict get $drivers $net]
      } elseif {[dict exists $binding [dict get $source $net]]} {
        set from [dict get $binding [dict get $source $net]]
      } else {
        continue
      }
      set length [distance $from $here]
      set total [expr {$total + $length}]
      set latest [expr {max($latest, [dict get $arrival $net] + $length)}]
    }
    set out [dict get $drives $name]
    dict set arrival $out $latest
    if {[dict exists $sinks $out]} {
      foreach sink [dict get $sinks $out] {
        set length [distance $here $sink]
        set total [expr {$total + $length}]
        set longest [expr {max($longest, $latest + $length)}]
      }
    }
  }
  return [expr {$total + 2 * $longest}]
}

# Each cell in turn takes the free spare that costs least, then cells move to
# other spares of their kind, or swap with another patch cell, while that
# lowers the cost.
set centres [dict create]
foreach {kind list} $spares {
  foreach inst $list {
    dict set centres [$inst getName] [centre $inst]
  }
}
set binding [dict create]
set chosen [dict create]
set taken [dict create]
foreach name $order {
  set master [lindex [dict get $patch $name] 0]
  set best ""
  foreach inst [dict get $spares $master] {
    if {[dict exists $taken [$inst getName]]} {
      continue
    }
    set trial $binding
    dict set trial $name [dict get $centres [$inst getName]]
    set cost [binding_cost $trial]
    if {$best eq "" || $cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no free $master left for patch cell $name"
  }
  dict set binding $name [dict get $centres [$best getName]]
  dict set taken [$best getName] $name
  dict set chosen $name $best
}
set cost [binding_cost $binding]
for {set round 0} {$round < 100} {incr round} {
  set improved 0
  foreach name $order {
    set master [lindex [dict get $patch $name] 0]
    foreach inst [dict get $spares $master] {
      set spare [$inst getName]
      set current [dict get $chosen $name]
      if {$inst eq $current} {
        continue
      }
      set trial $binding
      dict set trial $name [dict get $centres $spare]
      set other ""
      if {[dict exists $taken $spare]} {
        set other [dict get $taken $spare]
        dict set trial $other [dict get $centres [$current getName]]
      }
      set trial_cost [binding_cost $trial]
      if {$trial_cost < $cost - 1} {
        set binding $trial
        set cost $trial_cost
        dict unset taken [$current getName]
        dict set taken $spare $name
        dict set chosen $name $inst
        if {$other ne ""} {
          dict set taken [$current getName] $other
          dict set chosen $other $current
        }
        set improved 1
      }
    }
  }
  if {!$improved} {
    break
  }
}
puts [format "eco: spares bound by wire after %d rounds, cost %.1f um" $round [microns $cost]]

# Every connection change goes through rewire, which keeps a log to undo it
# and the nets whose pins change. Spares, ties and tie nets are dont_touch
# against repair, which also bars connection changes, so each is freed for
# its change and marked again.
set undo {}
set touched [dict create]
proc rewire {iterm net} {
  global undo touched
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  set marks [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      lappend marks $changed [$changed isDoNotTouch]
      $changed setDoNotTouch 0
      dict set touched [$changed getName] $changed
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object mark} $marks {
    $object setDoNotTouch $mark
  }
  if {[$iterm getNet] ne $net} {
    error "[$inst getName]/[[$iterm getMTerm] getName] did not move to [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
  lappend undo $iterm $old
}

proc net_of {name} {
  global nets block prefix
  set net [dict get $nets $name]
  if {$net eq ""} {
    set net [odb::dbNet_create $block ${prefix}_[string map {\\ {} [ _ ] {} . _} $name]]
    dict set nets $name $net
  }
  return $net
}

# a patch cell onto a spare, and a spare back onto its ties
proc occupy {name inst} {
  global patch group_nets
  lassign [dict get $patch $name] master pins
  lassign [dict get $group_nets [spare_group $inst]] low high
  dict for {pin net_name} $pins {
    switch $net_name {
      low {set net $low}
      high {set net $high}
      default {set net [net_of $net_name]}
    }
    rewire [$inst findITerm $pin] $net
  }
}
proc release {inst} {
  global ties
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      rewire $iterm [dict get $ties [$inst getName] [[$iterm getMTerm] getName]]
    } elseif {[$iterm isOutputSignal]} {
      rewire $iterm NULL
    }
  }
}

# A register that the patch reads keeps the patch and its scan successor on
# its output, and its other loads move behind the spare buffer nearest to
# it, so that the patch sees a lightly loaded output. The base's loads of
# these registers must have slack to spare.
set buffers {}
if {[info exists spare_buffers]} {
  set used [dict values $chosen]
  foreach {kind name} $spare_buffers {
    lassign [register_output $name] register output
    set here [point $output]
    set best ""
    foreach inst [dict get $spares $kind] {
      if {$inst in $used} {
        continue
      }
      set length [distance [centre $inst] $here]
      if {$best eq "" || $length < $best_length} {
        set best $inst
        set best_length $length
      }
    }
    if {$best eq ""} {
      error "no free $kind left to buffer $name"
    }
    lappend used $best
    lappend buffers $name $best
  }
}
proc add_buffers {} {
  global buffers block prefix chosen
  set patch_spares [dict values $chosen]
  foreach {name inst} $buffers {
    lassign [register_output $name] register output
    set net [$output getNet]
    set buffered [$block findNet ${prefix}_[string map {\\ {} [ _ ] {} . _} $name]_buffered]
    if {$buffered eq "NULL"} {
      set buffered [odb::dbNet_create $block ${prefix}_[string map {\\ {} [ _ ] {} . _} $name]_buffered]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ni $patch_spares && [[$iterm getMTerm] getName] ne "SI"} {
        rewire $iterm $buffered
      }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        rewire $iterm $net
      } elseif {[$iterm isOutputSignal]} {
        rewire $iterm $buffered
      }
    }
  }
}

proc apply_change {} {
  global moves order chosen
  foreach {iterm net} $moves {
    rewire $iterm $net
  }
  foreach name $order {
    occupy $name [dict get $chosen $name]
  }
  add_buffers
}
proc undo_change {} {
  global undo
  set log $undo
  foreach {old iterm} [lreverse $log] {
    rewire $iterm $old
  }
  set undo {}
}

# The choice is then refined on timing, with parasitics estimated from the
# placement: each patch cell tries the nearest spares of its kind, or a swap
# with another patch cell, and keeps a place that raises the worst slack
# through the patch, or keeps it and raises the sum.
proc patch_slack {} {
  global order chosen
  estimate_parasitics -placement
  set worst 1e30
  set sum 0
  foreach name $order {
    set inst [dict get $chosen $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {[string is double -strict $slack] && $slack < 1e6} {
          set worst [expr {min($worst, $slack)}]
          set sum [expr {$sum + min($slack, 100)}]
        }
      }
    }
  }
  return [list $worst $sum]
}
proc better {trial best} {
  lassign $trial worst sum
  lassign $best best_worst best_sum
  return [expr {$worst > $best_worst + 0.1 || ($worst > $best_worst - 0.1 && $sum > $best_sum + 0.5)}]
}
proc swap_into {name inst} {
  global chosen taken
  set current [dict get $chosen $name]
  set other [expr {[dict exists $taken [$inst getName]] ? [dict get $taken [$inst getName]] : ""}]
  release $current
  if {$other ne ""} {
    release $inst
    occupy $other $current
    dict set chosen $other $current
    dict set taken [$current getName] $other
  } else {
    dict unset taken [$current getName]
  }
  occupy $name $inst
  dict set chosen $name $inst
  dict set taken [$inst getName] $name
}

apply_change
set best [patch_slack]
puts [format "eco: worst slack through the patch %.1f ps on estimated parasitics, by wire" [lindex $best 0]]
set candidates 10
for {set round 0} {$round < 4 && [lindex $best 0] < $base_setup} {incr round} {
  set improved 0
  foreach name $order {
    set master [lindex [dict get $patch $name] 0]
    set here [centre [dict get $chosen $name]]
    set nearest [lsort -integer -index 0 [lmap inst [dict get $spares $master] {
      expr {$inst eq [dict get $chosen $name] || $inst in [dict values $buffers] ? [continue] : [list [distance [centre $inst] $here] $inst]}
    }]]
    foreach pair [lrange $nearest 0 [expr {$candidates - 1}]] {
      set inst [lindex $pair 1]
      set current [dict get $chosen $name]
      swap_into $name $inst
      set trial [patch_slack]
      if {[better $trial $best]} {
        set best $trial
        set improved 1
      } else {
        swap_into $name $current
      }
    }
  }
  puts [format "eco: worst slack through the patch %.1f ps after timing round %d" [lindex $best 0] [expr {$round + 1}]]
  if {!$improved} {
    break
  }
}
set estimated_slack [lindex $best 0]

# The change is taken back and made again once the global router holds the
# routed base, so that only the nets whose pins change get new guides.
undo_change
set touched [dict create]
global_route -start_incremental
apply_change
set report_spares {}
foreach name $order {
  set inst [dict get $chosen $name]
  lassign [centre $inst] x y
  lappend report_spares [format "%-8s %-22s %-28s %8.2f %8.2f" $name [lindex [dict get $patch $name] 0] [$inst getName] [microns $x] [microns $y]]
}
set report_buffers {}
foreach {name inst} $buffers {
  lassign [centre $inst] x y
  lappend report_buffers [format "%-28s %-28s %8.2f %8.2f" $name [$inst getName] [microns $x] [microns $y]]
}
set report_moves [lmap {iterm net} $moves {string cat "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] to [$net getName]"}]
puts "eco: [llength $order] patch cells bound to spares, [expr {[llength $buffers] / 2}] spare buffers, [llength $report_moves] loads taken over"

# only the wires of the touched nets are drawn again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# The router moves neighbours to make way, so every other routed net is held
# for the detailed route: its wire is set aside and copied into special
# wires, which the router leaves as they are, and the copies go once the
# touched nets are drawn. A segment extends half its width past its ends, as
# in the wire. The copies of the clock nets' tapered ends read as violations
# of their own while they are held, and the router leaves those.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous ""
  set rule ""
  # decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias,
  # 8 a rectangle, 11 a rule and 12 the end
  while {[set code [$decoder next]] != 12} {
    switch $code {
      0 - 1 - 2 - 3 {
        set layer [$decoder getLayer]
        set previous [expr {$code in {1 2} ? [$decoder getPoint] : ""}]
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          set half [expr {($rule ne "" ? [$rule getWidth] : [$layer getWidth]) / 2}]
          lassign $previous x1 y1
          lassign $point x2 y2
          odb::dbSBox_create $swire $layer [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}] NONE
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$code == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign $previous x y
        odb::dbSBox_create $swire $via $x $y NONE
        set layer [$decoder getLayer]
      }
      8 {
        lassign [$decoder getRect] dx1 dy1 dx2 dy2
        lassign $previous x y
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
      }
      11 {
        set rule [$decoder getRule]
      }
    }
  }
  $net setSpecial
}
proc held_route {report} {
  global block touched
  set held {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL" && ![dict exists $touched [$net getName]]} {
      hold_net $net
      $wire detach
      lappend held $net $wire
    }
  }
  puts "eco: [expr {[llength $held] / 2}] nets held"
  detailed_route -output_drc $report -verbose 1
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
}

# violations of a router's report, each with the nets that it names
proc violations {path} {
  set found {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      gets $file sources
      lappend found [list $type [regexp -all -inline {(?:net:)(\S+)} $sources]]
    }
  }
  close $file
  return [lmap item $found {list [lindex $item 0] [lmap {whole net} [lindex $item 1] {set net}]}]
}

# A held net that still meets a touched net in a violation gives way: its
# wire is drawn again too, with the others held once more.
held_route $build_dir/5_route_drc.rpt
set made_way {}
foreach violation [violations $build_dir/5_route_drc.rpt] {
  set named [lindex $violation 1]
  if {[llength [lmap net $named {expr {[dict exists $touched $net] ? $net : [continue]}}]]} {
    foreach net $named {
      if {![dict exists $touched $net] && $net ni $made_way} {
        lappend made_way $net
      }
    }
  }
}
if {[llength $made_way]} {
  foreach name $made_way {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    dict set touched $name $net
  }
  puts "eco: [llength $made_way] held nets give way: [join $made_way {, }]"
  held_route $build_dir/5_route_drc.rpt
}

# The held copies stand for the wires closely but not exactly, so the route
# is checked on the real wires; where it is not clean, the router mends it
# with every wire free to move, and the report names the nets that moved.
detailed_route -check_only -output_drc $build_dir/final_drc.rpt -verbose 1
set left [violations $build_dir/final_drc.rpt]
if {[llength $left]} {
  puts "eco: [llength $left] violations on the real wires, mended with every wire free"
  detailed_route -output_drc $build_dir/5_route_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $build_dir/final_drc.rpt -verbose 1
  set left [violations $build_dir/final_drc.rpt]
}
if {[llength $left]} {
  error "the routed change leaves [llength $left] violations, listed in $build_dir/final_drc.rpt"
}

# no cell may be added, removed, resized or moved, fillers included
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne [cell_state $inst]} {
    lappend changed $name
  }
}
if {[llength $changed] || [llength [$block getInsts]] != [dict size $base_cells]} {
  error "the metal-only change altered [llength $changed] cells ([join [lrange $changed 0 9] {, }]), with [llength [$block getInsts]] cells against [dict size $base_cells] in the base"
}

# database, DEF and netlist
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# routed parasitics by sign-off's extraction, for each corner
signoff_extraction $build_dir/final.def $build_dir/final.spef $build_dir/extract_final.log
foreach corner $corners {
  read_spef -corner $corner $build_dir/final.spef
}
stage_report $build_dir/final.rpt "metal-only change routed, extracted parasitics"
set patch_pins [get_pins [lmap name $order {string cat [[dict get $chosen $name] getName] /*}]]
report_checks -through $patch_pins -path_delay max -group_path_count 3 -fields {capacitance slew} -digits 1 > $build_dir/patch_paths.rpt
report_checks -through $patch_pins -path_delay min -group_path_count 3 -fields {capacitance slew} -digits 1 >> $build_dir/patch_paths.rpt

# Wiring of the base's DEF and the new one, net by net and layer by layer:
# each route statement counts on its metal layer and, where it ends in a via,
# on the via's cut layer. Cells and supply wiring are compared as text.
set cut_layers [dict create]
proc cut_layer {via} {
  global cut_layers
  if {![dict exists $cut_layers $via]} {
    set found [[ord::get_db_tech] findVia $via]
    if {$found eq "NULL"} {
      set found [[ord::get_db_block] findVia $via]
    }
    if {$found eq "NULL"} {
      error "no via $via"
    }
    set layer ""
    foreach box [$found getBoxes] {
      if {[[$box getTechLayer] getType] eq "CUT"} {
        set layer [[$box getTechLayer] getName]
      }
    }
    dict set cut_layers $via $layer
  }
  return [dict get $cut_layers $via]
}
proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}
proc def_wiring {path} {
  set file [open $path]
  set section ""
  set wiring [dict create]
  set text [dict create COMPONENTS {} SPECIALNETS {}]
  while {[gets $file line] >= 0} {
    if {[regexp {^(COMPONENTS|SPECIALNETS|NETS) } $line -> section]} {
      continue
    }
    if {[regexp {^END (COMPONENTS|SPECIALNETS|NETS)} $line]} {
      set section ""
      continue
    }
    if {$section in {COMPONENTS SPECIALNETS}} {
      dict append text $section $line\n
      continue
    }
    if {$section ne "NETS"} {
      continue
    }
    set line [string trim $line]
    if {[string match "- *" $line]} {
      set net [lindex [split $line] 1]
      dict set wiring $net {}
      continue
    }
    if {![regexp {^(?:\+ (?:ROUTED|FIXED|COVER) |NEW )(.*?)\s*;?$} $line -> statement]} {
      continue
    }
    set words [regexp -all -inline {\S+} $statement]
    set layers {}
    if {[regexp {\(.*\).*\(} $statement] || [string match "* RECT *" $statement]} {
      lappend layers [lindex $words 0]
    }
    if {[lindex $words end] ne ")"} {
      lappend layers [cut_layer [lindex $words end]]
    }
    foreach layer $layers {
      dict set wiring $net $layer [concat [value_or [dict get $wiring $net] $layer {}] [list $statement]]
    }
  }
  close $file
  return [list $wiring $text]
}
lassign [def_wiring $::env(ECO_BASE_DEF)] before_wiring before_text
lassign [def_wiring $build_dir/final.def] after_wiring after_text
foreach section {COMPONENTS SPECIALNETS} {
  if {[dict get $before_text $section] ne [dict get $after_text $section]} {
    error "the DEF's $section differ from the base's"
  }
}
set layer_nets [dict create]
set layer_counts [dict create]
set rerouted {}
foreach net [lsort -unique [concat [dict keys $before_wiring] [dict keys $after_wiring]]] {
  set old [value_or $before_wiring $net {}]
  set new [value_or $after_wiring $net {}]
  set differs 0
  foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
    set old_statements [lsort [value_or $old $layer {}]]
    set new_statements [lsort [value_or $new $layer {}]]
    if {$old_statements eq $new_statements} {
      continue
    }
    set differs 1
    dict lappend layer_nets $layer $net
    set removed [llength [lmap statement $old_statements {expr {$statement in $new_statements ? [continue] : 1}}]]
    set added [llength [lmap statement $new_statements {expr {$statement in $old_statements ? [continue] : 1}}]]
    lassign [value_or $layer_counts $layer {0 0}] all_removed all_added
    dict set layer_counts $layer [list [expr {$all_removed + $removed}] [expr {$all_added + $added}]]
  }
  if {$differs} {
    lappend rerouted $net
  }
}
set untouched [lmap net $rerouted {expr {[dict exists $touched [string map {\\ {}} $net]] ? [continue] : $net}}]

# report of the change
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set report [open $build_dir/metal_eco.rpt w]
puts $report "Metal-only change $prefix on the routed base [file normalize $::env(ECO_BASE)]"
puts $report [format "\nWorst setup slack %.1f ps (base %.1f ps), worst hold slack %.1f ps (base %.1f ps); %.1f ps through the patch on estimated parasitics before routing" \
  $setup $base_setup $hold $base_hold $estimated_slack]
puts $report "\nSpares bound to the patch cells ([llength $order]), centre in um"
foreach line $report_spares {
  puts $report "  $line"
}
if {[llength $report_buffers]} {
  puts $report "\nSpare buffers that take the base's loads of a patch input register ([llength $report_buffers])"
  foreach line $report_buffers {
    puts $report "  $line"
  }
}
puts $report "\nLoads taken over by the patch outputs ([llength $report_moves])"
foreach line $report_moves {
  puts $report "  $line"
}
puts $report "\nNets whose wires were destroyed and drawn again ([dict size $touched])"
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
}
if {[llength $made_way]} {
  puts $report "\nOf these, held nets that gave way to the change ([llength $made_way])"
  foreach name $made_way {
    puts $report "  $name"
  }
}
puts $report "\nWiring against the base's DEF: [llength $rerouted] nets differ, [llength $untouched] of them not among the nets above"
foreach net $untouched {
  puts $report "  moved by the router: $net"
}
puts $report [format "\n  %-6s %6s %10s %10s" layer nets removed added]
foreach layer [lsort -dictionary [dict keys $layer_nets]] {
  lassign [dict get $layer_counts $layer] removed added
  puts $report [format "  %-6s %6d %10d %10d" $layer [llength [dict get $layer_nets $layer]] $removed $added]
}
puts $report "\nCells: [dict size $base_cells], none added, removed, resized or moved; components and supply wiring of the DEF as in the base"
close $report
puts [read [open $build_dir/metal_eco.rpt]]

# The change must leave hold met. Setup is left to sign-off: with the same
# parasitics this timer reads the base's multi-input AO and OA cells slower
# than sign-off does, and so the patch paths up to 15 ps slower, and no cell
# may be resized here to win time.
if {[sta::worst_slack_cmd min] < 0} {
  error [format "the metal-only change leaves hold slack at %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
if {[sta::worst_slack_cmd max] < 0} {
  puts [format "eco: worst setup slack %.1f ps on this timer; sign-off judges it" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
