# one path of the slice in OpenSTA alone, for comparing the layout timer with sign-off on a metal-only change
set platform /opt/orfs/flow/platforms/asap7
set releases {SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122 SEQ 220123}
foreach flavor {RVT LVT SLVT} {
  dict for {group release} $releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_$release.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_32x46.lib
read_verilog $::env(NETLIST)
link_design gsoa_slice
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/gsoa_slice.sdc
set_propagated_clock [all_clocks]
report_checks -from [get_pins $::env(FROM)] -to [get_pins $::env(TO)] -fields {capacitance slew} -digits 2
