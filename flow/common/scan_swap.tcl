# A scan flop cannot take the place of a flop by swapMaster because it has two
# more pins, so each flop is rebuilt under its own name with its nets. The
# first stages of synchronizers stay off the chains and keep their flops.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept "$name ([$master getName])"
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Flops with an asynchronous set or clear have no scan twin in the kit, so
# they shift through a 2:1 mux on D, made of an AO22 and an inverter since the
# kit has no mux cell. The stitch step drives the mux's B1.
set muxed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    continue
  }
  set flavor [lindex [split [[$inst getMaster] getName] _] end]
  set data [$inst findITerm D]
  set function [$data getNet]
  set select [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavor] "${name}_scan_invert"]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$flavor] "${name}_scan_mux"]
  set select_net [odb::dbNet_create $block "${name}_scan_select"]
  set mux_net [odb::dbNet_create $block "${name}_scan_data"]
  [$select findITerm A] connect $scan_enable
  [$select findITerm Y] connect $select_net
  [$mux findITerm A1] connect $function
  [$mux findITerm A2] connect $select_net
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $mux_net
  $data disconnect
  $data connect $mux_net
  set kept [lsearch -all -inline -not -glob $kept "$name *"]
  incr muxed
}

puts "scan: $swapped flops swapped, $muxed behind a scan mux, [llength $kept] registers kept"
foreach cell $kept {
  puts "scan: kept $cell"
}
