add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, with the supply pins for the level above
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# register files upright: M5 straps across their M4 supply bars
set upright {}
set turned {}
foreach inst [insts_of_master fakeregfile_*] {
  if {[$inst getOrient] in {R0 R180 MX MY}} {
    lappend upright $inst
  } else {
    lappend turned $inst
  }
}
if {[llength $upright]} {
  define_pdn_grid -name macros -macro -cells {fakeregfile_.*} -orient {R0 R180 MX MY} -voltage_domains CORE
  add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
  add_pdn_connect -grid macros -layers {M4 M5}
  add_pdn_connect -grid macros -layers {M5 M6}
}

# register files lying down: their bars run upright, so the core's M6 straps reach them by stacked vias
if {[llength $turned]} {
  define_pdn_grid -name turned_macros -macro -cells {fakeregfile_.*} -orient {R90 R270 MXR90 MYR90} -voltage_domains CORE
  add_pdn_connect -grid turned_macros -layers {M4 M6}
}
