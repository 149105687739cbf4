source [file join [file dirname [info script]] ssc_slice.sdc]

# SCAN ENABLE IN SHIFT
# After the shift ECO the staging macros' gates take scan_en on their
# enables. Holding the port at 1 would stop every macro clock at its gate
# and leave the macro pins without a check, so in shift the scan flip-flops
# and the other clock gates are held at 1 on their own test pins, and
# scan_en is timed into the macro gates at the scan budget. The macro pins
# are then clocked as though their gates were open, which is pessimistic.
if {$ssc_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enable_pins {}
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match *_sram.u_*_cg.u_icg/SE [get_full_name $pin]]} {
            lappend scan_enable_pins $pin
        }
    }
    set_case_analysis 1 $scan_enable_pins
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
}
