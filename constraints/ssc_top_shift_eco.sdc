source [file join [file dirname [info script]] ssc_top.sdc]

# SCAN ENABLE IN SHIFT
# After the shift ECO each slice times scan_en into its staging macros'
# gates, so in shift the top holds its own scan flip-flops and clock gates
# at 1 on their test pins and leaves the port free at the scan budget. The
# slices' scan_en pins are then timed against their views. Flat, the
# slices' own test pins are held the same way, all but the macro gates'.
if {$ssc_mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_enable_pins {}
    foreach pin [get_pins -hierarchical */SE] {
        if {![string match *_sram.u_*_cg.u_icg/SE [get_full_name $pin]]} {
            lappend scan_enable_pins $pin
        }
    }
    set_case_analysis 1 $scan_enable_pins
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
}
