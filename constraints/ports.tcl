# drivers and loads
# the partition views are written with SDC_NO_DRIVERS set, because a driver on clk would be counted into every arc
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

proc port_budgets {reference budgets} {
    foreach {ports delay} $budgets {
        foreach direction {input output} {
            set found [get_ports -quiet $ports -filter "direction == $direction"]
            if {![llength $found]} continue
            set_${direction}_delay {*}$reference -max $delay $found
            set_${direction}_delay {*}$reference -min 0 $found
        }
    }
}
