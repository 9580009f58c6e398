lassign $argv top source constraints out
set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}
set_dont_use {DFFHQx4* DFFLQ* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# the spare kinds alone, for a metal-only change
if {[info exists ::env(SYNTH_CELLS)] && $::env(SYNTH_CELLS) ne ""} {
    set_dont_use *
    unset_dont_use $::env(SYNTH_CELLS)
}

read_rtl -top $top $source
link_design
read_sdc $constraints
synthesize

report_cell_usage > $out.cells.txt
write_netlist $out
