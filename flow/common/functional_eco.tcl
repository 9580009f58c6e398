source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

read_db $::env(ECO_BASE)
set ::clock_tree_built 1
# The change is repaired and judged at the sign-off budgets. The layout flow
# of the base keeps a margin on the paths that the change lengthens.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# the revision's connections: patch_module or patch_cells, patch_inputs and
# patch_outputs, and where it needs them patch_keep, patch_absorb and absorb_forms
source $::env(ECO_CONNECT)
set prefix $::env(ECO_NAME)

# patch netlists, registers and their reach
source $flow_dir/common/eco_procs.tcl

# the base's own worst setup slack, from its routed parasitics
define_process_corner -ext_model_index 0 X
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_BASE_SPEF)
}
set base_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]

remove_fillers
set before [dict create]
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the net that a port drives inside, past its input buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match BUF* [[$buffer getMaster] getName]]} {
    return [[$buffer findITerm Y] getNet]
  }
  return $net
}

# Pins behind a net, through its buffers and inverters, whose whole fan-out
# reaches only kept registers: each with the number of inversions on its way.
# Such a pin is taken as high in the tree as it stands alone, so that hold
# buffers on its way stay in place.
proc kept_pins {net kept {inverted 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    set reached [registers_reached $load]
    set others [lmap register $reached {expr {$register in $kept ? [continue] : $register}}]
    if {![llength $others]} {
      lappend found [list $iterm $inverted]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[kept_pins [[$load findITerm Y] getNet] $kept $inverted]
    } elseif {[regexp {^INV} $master]} {
      lappend found {*}[kept_pins [[$load findITerm Y] getNet] $kept [expr {!$inverted}]]
    }
  }
  return $found
}

proc signal_inputs {inst} {
  lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]}]
}

# The cone of some ports: every net that they reach through logic from past
# their input buffers, marked "alone" where it follows from the ports alone.
proc port_cone {ports} {
  set cone [dict create]
  set queue [lmap port $ports {port_net $port}]
  foreach net $queue {
    dict set cone $net alone
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_logic $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $cone $next]} {
          dict set cone $next mixed
          lappend queue $next
        }
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {net kind} $cone {
      if {$kind eq "alone"} {
        continue
      }
      set kinds [lmap input [signal_inputs [net_driver $net]] {expr {[dict exists $cone $input] ? [dict get $cone $input] : "outside"}}]
      if {[lsearch -exact -not $kinds alone] < 0} {
        dict set cone $net alone
        set changed 1
      }
    }
  }
  return $cone
}

proc has_register {group} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$group\[" $name] == 0 || [string first "$group\$" $name] == 0} {
      return 1
    }
  }
  return 0
}

# The roots of the load enable of a group of registers: the gates on its way
# where the readies, or logic of the readies alone, meet a condition settled
# from registers. Each root is given with those settled inputs.
proc enable_roots {group ports} {
  if {![has_register $group]} {
    error "no register $group in the database"
  }
  set cone [port_cone $ports]
  set roots [dict create]
  dict for {net kind} $cone {
    if {$kind ne "alone"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_logic $inst] || [dict exists $roots $inst]} {
        continue
      }
      set settled [lmap input [signal_inputs $inst] {expr {[dict exists $cone $input] ? [continue] : $input}}]
      if {![llength $settled]} {
        continue
      }
      foreach register [registers_reached $inst] {
        if {$register eq $group || [string first "$group\[" $register] == 0} {
          dict set roots $inst [lsort -unique $settled]
          break
        }
      }
    }
  }
  if {![dict size $roots]} {
    error "no gate on the way to $group meets the readies [join $ports { and }]"
  }
  return $roots
}

# a net and those that it follows back through buffers and inverters
proc net_chain {net} {
  set chain [list $net]
  set driver [net_driver $net]
  while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    set net [lindex [signal_inputs $driver] 0]
    lappend chain $net
    set driver [net_driver $net]
  }
  return $chain
}

proc names {objects} {
  return [join [lsort [lmap object $objects {$object getName}]] ", "]
}

# nets that a net follows back through logic, up to a depth
proc cone_nets {net depth} {
  set found [dict create $net 1]
  set driver [net_driver $net]
  if {$depth > 0 && $driver ne "NULL" && [is_logic $driver]} {
    foreach input [signal_inputs $driver] {
      set found [dict merge $found [cone_nets $input [expr {$depth - 1}]]]
    }
  }
  return $found
}

# the value of a net under values given to some nets, from its cells' Liberty functions
proc logic_value {net values} {
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  set driver [net_driver $net]
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set cell [[$driver getMaster] getName]
  set function [get_property [lindex [get_lib_pins */$cell/[[$output getMTerm] getName]] 0] function]
  set inputs [dict create]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set inputs [[$iterm getMTerm] getName] [logic_value [$iterm getNet] $values]
    }
  }
  set text [string map {* & + |} $function]
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {[dict get $inputs &]}]
  return [expr [subst $text]]
}

# Where the layout's repair has copied a condition, the copies are taken as
# one when each is the same function of the nets that all their cones share.
proc equal_conditions {nets} {
  set cones [lmap net $nets { cone_nets $net 4 }]
  set shared [dict keys [lindex $cones 0]]
  foreach cone [lrange $cones 1 end] {
    set shared [lmap net $shared {expr {[dict exists $cone $net] ? $net : [continue]}}]
  }
  set shared [lmap net $shared {expr {$net in $nets ? [continue] : $net}}]
  set variables {}
  foreach net $nets {
    set stack [list $net]
    while {[llength $stack]} {
      set stack [lassign $stack current]
      if {$current in $shared} {
        if {$current ni $variables} {
          lappend variables $current
        }
        continue
      }
      set driver [net_driver $current]
      if {$driver eq "NULL" || ![is_logic $driver] || ![dict exists [lindex $cones [lsearch $nets $net]] $current]} {
        return 0
      }
      lappend stack {*}[signal_inputs $driver]
    }
  }
  if {![llength $variables] || [llength $variables] > 10} {
    return 0
  }
  for {set pattern 0} {$pattern < (1 << [llength $variables])} {incr pattern} {
    set values [dict create]
    set bit 0
    foreach variable $variables {
      dict set values $variable [expr {($pattern >> $bit) & 1}]
      incr bit
    }
    set first [logic_value [lindex $nets 0] $values]
    foreach net [lrange $nets 1 end] {
      if {[logic_value $net $values] != $first} {
        return 0
      }
    }
  }
  puts "eco: [names $nets] are one function of [names $variables]"
  return 1
}

# The condition that meets the readies at the roots of a group's load enable:
# the one settled input of the roots from which every other one follows
# through buffers and inverters, or else the first of copies that are one
# function. Its sense is not checked here; the proof against the revision's
# RTL covers it.
# The sense in which a root gate takes a settled input: 1 when the readies
# can reach the gate's output only while the input is high, as a loadable
# condition does, 0 when only while it is low, and "" otherwise.
proc root_sense {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set function [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$output getMTerm] getName]] 0] function]
  set condition_pins {}
  set ready_pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm getNet] eq $net} {
      lappend condition_pins [[$iterm getMTerm] getName]
    } else {
      lappend ready_pins [[$iterm getMTerm] getName]
    }
  }
  set text [regsub -all {[A-Za-z_][A-Za-z0-9_]*} [string map {* & + |} $function] {[dict get $values &]}]
  set passes {}
  foreach level {0 1} {
    set passed 0
    for {set pattern 0} {$pattern < (1 << [llength $ready_pins])} {incr pattern} {
      set values [dict create]
      foreach pin $condition_pins {
        dict set values $pin $level
      }
      set bit 0
      foreach pin $ready_pins {
        dict set values $pin [expr {($pattern >> $bit) & 1}]
        incr bit
      }
      set first [expr [subst $text]]
      foreach pin $ready_pins {
        dict set values $pin [expr {1 - [dict get $values $pin]}]
        if {[expr [subst $text]] != $first} {
          set passed 1
        }
        dict set values $pin [expr {1 - [dict get $values $pin]}]
      }
    }
    lappend passes $passed
  }
  switch $passes {
    {0 1} { return 1 }
    {1 0} { return 0 }
  }
  return ""
}

# Where the repair has split a condition, some roots take a part of it (the
# candidate loadable) and others the whole (loadable and bound for the port).
# The settled inputs are grouped into copies of one condition, and the group
# whose cone holds a net of every other group's chain is the whole condition.
proc widest_condition {nets} {
  set classes {}
  foreach net $nets {
    set placed 0
    for {set index 0} {$index < [llength $classes]} {incr index} {
      set first [lindex $classes $index 0]
      if {$first in [net_chain $net] || $net in [net_chain $first] || [equal_conditions [list $first $net]]} {
        lset classes $index [concat [lindex $classes $index] [list $net]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend classes [list $net]
    }
  }
  set widest {}
  foreach class $classes {
    set cone [cone_nets [lindex $class 0] 4]
    set holds 1
    foreach other $classes {
      if {$other eq $class} {
        continue
      }
      set shared [lmap net [net_chain [lindex $other 0]] {expr {[dict exists $cone $net] ? $net : [continue]}}]
      if {![llength $shared]} {
        set holds 0
      }
    }
    if {$holds} {
      lappend widest $class
    }
  }
  if {[llength $widest] != 1} {
    return {}
  }
  set class [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [lindex $widest 0]]
  puts "eco: [names $nets] fall into [llength $classes] conditions, of which [[lindex $class 0] getName] holds the others"
  return [list [lindex $class 0]]
}

proc enable_condition {group ports} {
  set roots [enable_roots $group $ports]

  # Only inputs that pass the readies while high stand for the loadable
  # condition; their inverted copies are left out, so that the patch never
  # takes the condition in the wrong sense.
  set senses [dict create]
  dict for {inst inputs} $roots {
    foreach net $inputs {
      set sense [root_sense $inst $net]
      if {[dict exists $senses $net] && [dict get $senses $net] ne $sense} {
        set sense ""
      }
      dict set senses $net $sense
    }
  }
  # A repair that turned the enable into its inverse leaves only inputs that
  # pass the readies while low. The condition is then taken from them, and
  # the patch inverts it.
  set inverted 0
  set settled [lsort -unique [lmap net [dict keys $senses] {expr {[dict get $senses $net] eq "1" ? $net : [continue]}}]]
  if {![llength $settled]} {
    set settled [lsort -unique [lmap net [dict keys $senses] {expr {[dict get $senses $net] eq "0" ? $net : [continue]}}]]
    set inverted 1
  }
  if {![llength $settled]} {
    error "the enable of $group meets the readies at [names [dict keys $roots]] with no condition that passes them while high or while low"
  }
  set common $settled
  foreach net $settled {
    set chain [net_chain $net]
    set common [lmap candidate $common {expr {$candidate in $chain ? $candidate : [continue]}}]
  }
  if {[llength $common] != 1 && [equal_conditions $settled]} {
    set common [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $settled] 0]
  }
  if {[llength $common] != 1} {
    set common [widest_condition $settled]
  }
  if {[llength $common] != 1} {
    error "the enable of $group meets the readies with [llength $settled] conditions ([names $settled]) at [names [dict keys $roots]], and no one of them drives the others"
  }
  puts "eco: the enable of $group meets the readies with [names $common][expr {$inverted ? { inverted} : {}}] at [names [dict keys $roots]], senses [lmap net [lsort [dict keys $senses]] {string cat [$net getName] = [dict get $senses $net]}]"
  return [list [lindex $common 0] $inverted]
}

# patch inputs: a register's inverted output, a port past its buffer, or the
# condition of a load enable
proc input_net {name kind args} {
  global block db prefix condition_inverters
  switch $kind {
    register {return [[lindex [register_output {*}$args] 1] getNet]}
    port {return [port_net {*}$args]}
    condition {
      lassign [enable_condition {*}$args] net inverted
      if {!$inverted} {
        return $net
      }
      set inst [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] ${prefix}_${name}_inverter]
      set true_net [odb::dbNet_create $block ${prefix}_${name}_true]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $true_net
      lappend condition_inverters $inst
      return $true_net
    }
  }
  error "unknown input kind $kind"
}
set condition_inverters {}
set nets [dict create]
dict for {port source} $patch_inputs {
  dict set nets $port [input_net $port {*}$source]
}

# the input buffer of a port: its only load, a buffer
proc input_buffer {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set loads [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  set buffers [lmap inst $loads {expr {[regexp {^BUF} [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[llength $loads] != 1 || [llength $buffers] != 1} {
    error "port $port drives [llength $loads] cells ([names $loads]), of which [llength $buffers] are buffers, where the patch needs a single input buffer"
  }
  return [lindex $buffers 0]
}

# Patch outputs take over loads: a register's output is taken over at every
# load but its own hold logic, which reaches no other register, and the scan
# chain.
set moves {}
set restores {}
set replaced [dict create]
set replaced_nets {}

# Kept pins are found on the tree as it stands before any change: behind a
# port's input buffer, the pins whose whole fan-out reaches only the kept
# registers get the patch's copy of the port, or its inverted copy.
if {[info exists patch_keep]} {
  foreach {name kept true_port inverted_port} $patch_keep {
    foreach pin [kept_pins [port_net $name] $kept] {
      lassign $pin iterm inverted
      if {$inverted && $inverted_port eq ""} {
        error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps $name inverted, and the patch has no inverted copy of it"
      }
      lappend restores $iterm [expr {$inverted ? $inverted_port : $true_port}]
    }
  }
}
dict for {port target} $patch_outputs {
  set kind [lindex $target 0]
  set net [odb::dbNet_create $block ${prefix}_$port]
  dict set nets $port $net
  if {$kind eq "register"} {
    lassign [register_output [lindex $target 1]] inst old
    set old [$old getNet]
    set own [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
    foreach iterm [$old getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [registers_reached $load] ne [list $own] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend moves $iterm $net
      }
    }
  } else {
    error "unknown output kind $kind"
  }
}
set touched [dict create]
foreach {iterm net} $moves {
  set load [$iterm getInst]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [$load getName] $load
  puts "eco: [$load getName]/[[$iterm getMTerm] getName] moves from [$old getName] to [$net getName]"
}

# the patch's cells, from its synthesized netlist or as the revision lists them
if {[info exists patch_cells]} {
  set cells {}
  foreach {master name pins} $patch_cells {
    lappend cells [list $master $name $pins]
  }
} else {
  set cells [read_patch $::env(ECO_PATCH_NETLIST) $patch_module]
}
set added $condition_inverters
foreach cell $cells {
  lassign $cell master_name name connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master ${prefix}_[string trim $name \\]]
  foreach {pin net_name} $connections {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block ${prefix}_[string map {\\ {} [ _ ] {} . _} $net_name]]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
  lappend added $inst
}
puts "eco: [llength $added] cells added"

# Absorbed ports: every gate behind a port's input buffer is replaced in
# place by a gate of the same function that takes the patch's early term as
# well (the form of its family in absorb_forms), so the ready passes no more
# gates than in the base. An inverter becomes a NOR for each of its loads,
# because no NOR drives as much as the inverter did. Kept pins are left to
# the port's copy.
proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}
proc new_gate {form name connections} {
  global block db prefix
  set master [$db findMaster $form]
  if {$master eq "NULL"} {
    error "no cell $form"
  }
  set inst [odb::dbInst_create $block $master ${prefix}_[string map {\\ {} [ _ ] {} . _} $name]]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}
set kept_iterms [dict keys [dict create {*}$restores]]
set emptied {}
if {[info exists patch_absorb]} {
  foreach {name early} $patch_absorb {
    input_buffer $name
    set ready [port_net $name]
    set early_net [dict get $nets $early]
    foreach iterm [$ready getITerms] {
      set gate [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $kept_iterms $iterm] >= 0 || [lsearch -exact $added $gate] >= 0} {
        continue
      }
      set master [[$gate getMaster] getName]
      if {![regexp {^([A-Z]+[0-9]*)x} $master -> family] || ![dict exists $absorb_forms $family]} {
        error "[$gate getName] ($master) takes $name, and absorb_forms has no form for its family"
      }
      set form [dict get $absorb_forms $family]
      set others [lmap input [$gate getITerms] {expr {[$input isInputSignal] && $input ne $iterm && [$input getNet] ne "NULL" ? [$input getNet] : [continue]}}]
      if {[lsearch -exact $others $ready] >= 0} {
        error "[$gate getName] ($master) takes $name twice"
      }
      set output [[gate_output $gate] getNet]
      set location [$gate getLocation]
      lappend replaced_nets $ready $output {*}$others

      # A gate that takes both readies takes both early terms, in the form
      # of its family in absorb_pair_forms; it is then done for both ports.
      set pair {}
      foreach {other other_early} $patch_absorb {
        set other_net [port_net $other]
        if {$other ne $name && [lsearch -exact $others $other_net] >= 0} {
          set pair [list $other_net [dict get $nets $other_early]]
          set others [lsearch -all -inline -not -exact $others $other_net]
        }
      }
      if {[llength $pair]} {
        if {![info exists absorb_pair_forms] || ![dict exists $absorb_pair_forms $family]} {
          error "[$gate getName] ($master) takes both readies, and absorb_pair_forms has no form for its family"
        }
        set form [dict get $absorb_pair_forms $family]
        lassign $pair other_net other_early_net
        switch $family {
          AND2 - NAND2 {
            lappend added [new_gate $form [$gate getName] [list A1 $ready A2 $early_net B1 $other_net B2 $other_early_net Y $output]]
          }
          AND3 - NAND3 {
            lappend added [new_gate $form [$gate getName] [list A1 $ready A2 $early_net B1 $other_net B2 $other_early_net C [lindex $others 0] Y $output]]
          }
          default {
            error "no pin order for both readies on the family $family of [$gate getName]"
          }
        }
        dict set replaced $output $location
        puts "eco: [$gate getName] ($master) is replaced by $form, which takes both early terms"
        odb::dbInst_destroy $gate
        continue
      }

      switch $family {
        INV {
          set index 0
          foreach load [$output getITerms] {
            if {![$load isInputSignal] || [lsearch -exact $kept_iterms $load] >= 0} {
              continue
            }

            # An inverter behind the inverter is taken into one gate with it,
            # which saves the slow NOR's stage on the ready's way.
            set next [$load getInst]
            if {[regexp {^INVx} [[$next getMaster] getName]] && [lsearch -exact $added $next] < 0} {
              set next_output [[gate_output $next] getNet]
              set pair_form [dict get $absorb_forms BUF]
              lappend added [new_gate $pair_form [$next getName] [list A $ready B $early_net Y $next_output]]
              dict set replaced $next_output [$next getLocation]
              lappend replaced_nets $next_output
              puts "eco: [$gate getName] and [$next getName] ([[$next getMaster] getName]) are replaced by $pair_form, which takes $early"
              odb::dbInst_destroy $next
              continue
            }

            set net [odb::dbNet_create $block ${prefix}_[string map {\\ {} [ _ ] {} . _} [$gate getName]]_output_$index]
            set inst [new_gate $form [$gate getName]_$index [list A $ready B $early_net Y $net]]
            $load disconnect
            $load connect $net
            dict set touched [[$load getInst] getName] [$load getInst]
            dict set replaced $net $location
            lappend added $inst
            incr index
          }
        }
        BUF - HB1 - HB2 - HB3 - HB4 {
          lappend added [new_gate $form [$gate getName] [list A $ready B $early_net Y $output]]
        }
        AND2 - NAND2 {
          lappend added [new_gate $form [$gate getName] [list A1 $ready A2 $early_net B {*}$others Y $output]]
        }
        AND3 {
          lappend added [new_gate $form [$gate getName] [list A1 $ready A2 $early_net B [lindex $others 0] C [lindex $others 1] Y $output]]
        }
        OR2 - NOR2 {
          lappend added [new_gate $form [$gate getName] [list A $ready B $early_net C {*}$others Y $output]]
        }
        AO21 {
          # a ready in the product term is ORed with the early term by taking
          # the product twice, once with each
          set pin [[$iterm getMTerm] getName]
          if {$pin ni {A1 A2}} {
            error "[$gate getName] ($master) takes $name on $pin, and only a ready on A1 or A2 has a form"
          }
          set rest [[$gate findITerm [expr {$pin eq "A1" ? "A2" : "A1"}]] getNet]
          lappend added [new_gate $form [$gate getName] [list A1 $ready A2 $rest B1 $early_net B2 $rest \
            C [[$gate findITerm B] getNet] Y $output]]
        }
        OA211 {
          # the ready must be one of the product terms, which becomes an OR with the early term
          set pin [[$iterm getMTerm] getName]
          if {$pin ni {B C}} {
            error "[$gate getName] ($master) takes $name on $pin, and only a ready on B or C has a form"
          }
          set rest [expr {$pin eq "B" ? "C" : "B"}]
          lappend added [new_gate $form [$gate getName] [list A1 [[$gate findITerm A1] getNet] A2 [[$gate findITerm A2] getNet] \
            B1 $ready B2 $early_net C [[$gate findITerm $rest] getNet] Y $output]]
        }
        default {
          error "no pin order for the family $family of [$gate getName]"
        }
      }
      dict set replaced $output $location
      puts "eco: [$gate getName] ($master) is replaced by $form, which takes $early"
      odb::dbInst_destroy $gate
      if {$family eq "INV"} {
        lappend emptied $output
      }
    }
  }
}
foreach {iterm source} $restores {
  set net [dict get $nets $source]
  set moved [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  dict set touched [[$iterm getInst] getName] [$iterm getInst]
  puts "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] keeps the port, from [$net getName]"
}
foreach net $emptied {
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Each new cell starts in the place of the cell that it replaces, or at the
# middle of the cells outside the patch that it connects to. A cell that
# connects only to new cells then starts at the middle of those. Only the new
# cells are legalized.
proc outside_locations {inst added} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[lsearch -exact $added $neighbour] < 0} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}
proc middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set placed {}
foreach inst $added {
  set points [outside_locations $inst $added]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $replaced [$iterm getNet]]} {
      set points [list [dict get $replaced [$iterm getNet]]]
    }
  }
  if {[llength $points]} {
    $inst setLocation {*}[middle $points]
    lappend placed $inst
  }
}
foreach inst $added {
  if {[lsearch -exact $placed $inst] < 0} {
    set points {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        foreach other [[$iterm getNet] getITerms] {
          if {[lsearch -exact $placed [$other getInst]] >= 0} {
            lappend points [[$other getInst] getLocation]
          }
        }
      }
    }
    if {![llength $points]} {
      error "new cell [$inst getName] connects to no placed cell"
    }
    $inst setLocation {*}[middle $points]
  }
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    $inst setPlacementStatus [dict get $before $name]
  }
}
check_placement

# wires of every net on a changed cell are drawn again
proc reroute {insts} {
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_route
  detailed_route -output_drc $::build_dir/5_route_drc.rpt -verbose 1
}

# routed parasitics, read back from SPEF for each corner
proc annotate {path} {
  global corners platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $path
  foreach corner $corners {
    read_spef -corner $corner $path
  }
}

set rerouted_insts [concat $added [dict values $touched]]
foreach net $replaced_nets {
  if {![catch {$net getName}]} {
    foreach iterm [$net getITerms] {
      lappend rerouted_insts [$iterm getInst]
    }
  }
}
reroute [lsort -unique $rerouted_insts]
annotate $build_dir/patched.spef

# Two cells of the same size whose pins have the same shapes (another
# threshold voltage of one cell) share a place and wires.
proc same_footprint {first second} {
  if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight]} {
    return 0
  }
  foreach mterm [$first getMTerms] {
    set other [$second findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return [expr {[llength [$first getMTerms]] == [llength [$second getMTerms]]}]
}
proc pin_shapes {mterm} {
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# A miss that the change leaves is repaired once on the routed database. The
# margin is the level's own, but below the base's worst slack, so that only
# the paths through the change are touched, and no cell is made smaller.
# Every added cell, and every resized one that changes its footprint, is
# legalized alone and its nets routed again.
set_dont_use $dont_use
unset_dont_use $delay_cells

# Flops keep their cells, so that the clock tree's loads stay those it was
# built for.
set_dont_touch [get_cells [lmap inst [$block getInsts] {expr {[[$inst getMaster] isSequential] ? [$inst getName] : [continue]}}]]
set repair_margin [expr {min($setup_margin, floor($base_slack))}]
puts [format "eco: base worst slack %.1f ps, repair margin %.1f ps" $base_slack $repair_margin]
set setup_miss [expr {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $repair_margin}]
set hold_miss [expr {[sta::worst_slack_cmd min] < 0}]
if {$setup_miss || $hold_miss} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }
  # The revision's limits count added gates and moved cells, not area, and
  # the readies' paths cross into the top with less margin than the merge's
  # own run shows, so the repair may trade more area for slack than the base's.
  if {$setup_miss} {
    set area_per_period 20
    if {[info exists ::env(FLOW_REPAIR_HOOK)]} {
      source $::env(FLOW_REPAIR_HOOK)
    }
    repair_timing -setup -setup_margin $repair_margin -skip_size_down
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin 0
  }
  set changed {}
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      continue
    }
    set master [lindex [dict get $before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      if {[same_footprint [$db findMaster $master] [$inst getMaster]]} {
        incr swapped
      } else {
        lappend changed $inst
        continue
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: repair changed [expr {[llength $changed] + $swapped}] cells, of which $swapped keep their footprint and wires"
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 1]
    }
  }
  check_placement
  if {[llength $changed]} {
    reroute $changed
  }
  lappend added {*}[lmap inst $changed {expr {[lsearch -exact $added $inst] < 0 && ![dict exists $before [$inst getName]] ? $inst : [continue]}}]
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# the database and DEF are written before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

annotate $build_dir/final.spef
stage_report $build_dir/final.rpt "functional change routed, extracted parasitics"
set patch_pins [lmap inst $added {$inst getName}]
report_checks -through [get_pins [lmap name $patch_pins {string cat $name /*}]] -path_delay max -group_path_count 3 > $build_dir/patch_paths.rpt
report_checks -through [get_pins [lmap name $patch_pins {string cat $name /*}]] -path_delay min -group_path_count 3 >> $build_dir/patch_paths.rpt

# the frozen figures against the base; fillers are placed anew and not counted
set added_count 0
set resized {}
set moved {}
set kept_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_cells $name]} {
    if {![string match FILLER* $master]} {
      incr added_count
    }
    continue
  }
  dict set kept_cells $name 1
  lassign [dict get $base_cells $name] base_master base_location
  if {$master ne $base_master} {
    lappend resized $name
  }
  if {[$inst getLocation] ne $base_location} {
    lappend moved $name
  }
}
set removed [lmap name [dict keys $base_cells] {expr {[dict exists $kept_cells $name] ? [continue] : $name}}]
puts "eco: frozen figures: $added_count cells added, [llength $removed] replaced, [llength $resized] resized, [llength $moved] moved of [dict size $base_cells]"
foreach {kind names} [list replaced $removed resized $resized moved $moved] {
  if {[llength $names]} {
    puts "eco: $kind: [join [lsort $names] {, }]"
  }
}

# A miss that the repair leaves is reported and the revision is still
# written, so that sign-off judges it on the extracted layout and the
# hand-off goes on from it.
foreach kind {max min} {
  set slack [sta::worst_slack_cmd $kind]
  puts [format "eco: worst %s slack %.2f ps" $kind [sta::time_sta_ui $slack]]
  if {$slack < 0} {
    puts [format "eco: the functional change leaves %s slack at %.2f ps" $kind [sta::time_sta_ui $slack]]
  }
}
