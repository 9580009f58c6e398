lassign $argv top out
set sources [lrange $argv 2 end]
set_thread_count $::env(SYNTH_THREADS)

# slow corner libraries, macros last
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}

# every flop a DFFHQN, so that layout can swap it for its scan twin SDFH
set_dont_use {DFFHQx4* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# port budgets count from the mean clock arrival at the registers, so the tree's depth is kept out of port paths
set figures {latency 0}

# the leakiest twin of a cell is priced above its area by this share, which keeps SLVT to late paths
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
    lappend figures leak_price $::env(SYNTH_LEAK_PRICE)
}
set_layout_estimate -figures $figures

# registers keep their names and polarity for equivalence and sign-off
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$sources
link_design

# instantiated clock gates stay, an always-enabled one too
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*} *]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff constraints/$top.sdc
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
