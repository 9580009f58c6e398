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
# the timer takes extracted parasitics in full only when they are read back from SPEF
if {$stage eq "final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/final_$corner.spef
  read_spef $build_dir/final_$corner.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $::env(FLOW_ABSTRACTS)/${design}_$corner.lib
if {$corner eq "ss" && $stage eq "final"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACTS)/$design.lef
}

# the mean insertion delay of the registers, which the top's tree balances against its own
set file [open $::env(FLOW_ABSTRACTS)/${design}_$corner.latency w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file
