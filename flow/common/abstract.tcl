source [file join [file dirname [info script]] init.tcl]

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
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach flavor {R L SL} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeregfile_32x46} {
    lappend lefs $platform/lef/$macro.lef
  }
  foreach partition $partitions {
    lappend lefs $::env(FLOW_ABSTRACTS)/$partition.lef
  }
  set commands [lmap lef $lefs { list read_lef $lef }]
  lappend commands [list read_def $build_dir/final.def]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
      lappend commands "\[\[ord::get_db_tech\] findLayer [$layer getName]\] setResistance [$layer getResistance]"
    }
  }
  lappend commands {define_process_corner -ext_model_index 0 X} \
    [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules] [list write_spef $spef]
  file delete -force $spef
  set script "if {\[catch {\n[join $commands \n]\n} error\]} {\n  puts \"extraction failed: \$error\"\n  exit 1\n}\nexit 0\n"
  if {[catch {exec openroad -no_init -no_splash << $script > $build_dir/extract_$corner.log 2>@1} error] || ![file exists $spef]} {
    error "the extraction for the view failed, see $build_dir/extract_$corner.log: $error"
  }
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
