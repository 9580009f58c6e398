source [file join [file dirname [info script]] init.tcl]
source $flow_dir/common/procs.tcl

# worst setup slack through a metal-only change's patch cells at each loaded
# corner, with the router's own extraction or with a SPEF that is given
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set source $::env(PATCH_PARASITICS)
if {$source eq "router"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/patch_timing_router.spef
  set spef $build_dir/patch_timing_router.spef
} else {
  set spef $source
}
foreach timing_corner $corners {
  if {[llength $corners] > 1} {
    read_spef -corner $timing_corner $spef
  } else {
    read_spef $spef
  }
}

# the patch cells, as the change's report lists them
set file [open $build_dir/metal_eco.rpt]
set text [read $file]
close $file
set section [lindex [regexp -inline {Spares bound to the patch cells[^\n]*\n((?:  [^\n]*\n)+)} $text] 1]
set cells [lmap line [split [string trim $section] "\n"] { lindex $line 2 }]
if {![llength $cells]} {
  error "no patch cells in $build_dir/metal_eco.rpt"
}
set pins [get_pins [lmap name $cells { string cat $name /* }]]

foreach scene [sta::scenes] {
  set name [$scene name]
  with_output_to_variable report [list report_checks -through $pins -path_delay max -scene $name -format end -digits 2]
  set worst ""
  foreach line [split $report "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no path through the patch at $name: $report"
  }
  puts [format "PATCH %s corners {%s} scene %s: worst setup slack through %d patch cells %.2f ps" \
    $source $corners $name [llength $cells] $worst]
  report_checks -through $pins -path_delay max -scene $name -fields {capacitance slew} -digits 2
  report_checks -through $pins -path_delay max -scene $name -group_path_count 50 -endpoint_path_count 1 -format end -digits 2
}
