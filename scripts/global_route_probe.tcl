# The flow's settings fix the thread count, so the count of this session is
# put back after them.
set threads [thread_count]
source [file join [file dirname [info script]] .. flow common init.tcl]
source $flow_dir/common/procs.tcl
set_thread_count $threads

read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# first global route of the stage, with its guides
set probe_dir $::env(PROBE_DIR)
file mkdir $probe_dir
set failed [catch {
  global_route -guide_file $probe_dir/route.guide -congestion_report_file $probe_dir/congestion.rpt -verbose
} message]
write_def $probe_dir/route.def

# An overflowing route still leaves its guides, which are what the map is for.
if {$failed} {
  puts "global route failed: $message"
  exit 1
}
