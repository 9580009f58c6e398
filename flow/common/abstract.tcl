source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

set stage $::env(FLOW_VIEW_STAGE)
read_db $build_dir/$stage.odb

# A driving cell on clk would be counted into every arc of the view, so the
# view is written from the constraints without drivers.
set ::env(SIGNOFF_MODE) func
set ::env(SDC_NO_DRIVERS) 1
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# The router's own extraction gives this layout about 15% more capacitance a
# net than OpenROAD's, by which sign-off and the flat timing check time the
# block, and a view written from it put the merge's outputs 5 to 7 ps late at
# the top. The routed view is therefore written from OpenROAD's extraction of
# the final DEF, with the cut resistances of this database.
if {$stage eq "final"} {
  set spef $build_dir/final_$corner.spef
  signoff_extraction $build_dir/final.def $spef $build_dir/extract_$corner.log
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(FLOW_ABSTRACTS)/${design}_$corner.lib
if {$corner eq "ss" && $stage eq "final"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACTS)/$design.lef
}

# The mean insertion delay of the registers, which the top's tree balances
# against its own, is taken at the slew of the top's buffer at the clock pin
# (13 to 18 ps at SS, 9 to 12 at TT and 7 to 9 at FF in flat timing of the
# layouts of commit 797ecbd). From an ideal clock it came out 4 to 5 ps short.
set_input_transition [dict get {ss 15 tt 10 ff 8} $corner] [get_ports clk]
set file [open $::env(FLOW_ABSTRACTS)/${design}_$corner.latency w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file
