source [file join [file dirname [info script]] init.tcl]

read_db $build_dir/2_place.odb

# A driving cell on clk would be counted into every arc of the view, so the
# view is written from the constraints without drivers.
set ::env(SIGNOFF_MODE) func
set ::env(SDC_NO_DRIVERS) 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $::env(FLOW_ABSTRACTS)/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_ABSTRACTS)/$design.lef
}
