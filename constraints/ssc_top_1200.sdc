# THE 1.20 GHZ GRADE
# The top's constraints at a core period of 833 ps. They follow the 943 ps
# grade's line for line except for the period, the crossing and reset
# bounds of one core period, and the scan enable in shift, which reaches
# the staging macros' gates as after the shift ECO. The port budgets are
# the specification's and do not change.
source /opt/signoff/sdc.tcl

# MODE
# func: functional timing. shift: scan shift, every clock at 10 ns.
# layout: the flow's own run, functional clocks with scan_en free.
if {![info exists ssc_mode]} {
    if {[info exists ::env(SSC_MODE)]} {
        set ssc_mode $::env(SSC_MODE)
    } else {
        set ssc_mode func
    }
}
if {$ssc_mode ni {func shift layout}} {
    error "ssc_top_1200.sdc: unknown mode $ssc_mode"
}

# CLOCKS
if {$ssc_mode eq "shift"} {
    set core_period 10000.0
} else {
    set core_period 833.0
}
set apb_period 10000.0
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging macro has a typical view only, so its delays take a 10%
# derate and its setup and hold times grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Every crossing is a request and acknowledge
# handshake or a level into a two-flop synchronizer.
# The data of a crossing settles within one core period.
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchronizer resolves the capture edge, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SCAN ENABLE
if {$ssc_mode eq "func"} {
    # Functional timing holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$ssc_mode eq "shift"} {
    # Shift timing holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written with ssc_drivers 0, because a driver on a clock
# port would be counted into every arc of the view.
if {![info exists ssc_drivers] || $ssc_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

set elem_inputs [get_ports {elem_valid elem_last elem_lane_valid* elem_data* elem_be* elem_addr* elem_index* elem_flush_req}]
set elem_outputs [get_ports {elem_ready elem_flush_done}]
set l2_inputs [get_ports l2_ready*]
set l2_outputs [get_ports {l2_valid* l2_addr* l2_data* l2_mask* l2_last*}]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

if {$ssc_mode eq "shift"} {
    set elem_budget 2000.0
    set l2_budget 2000.0
    set apb_budget 2000.0
} else {
    set elem_budget 425.0
    set l2_budget 380.0
    set apb_budget 5000.0
}

# Element bus and flush
set_input_delay {*}$core_outside -max $elem_budget $elem_inputs
set_input_delay {*}$core_outside -min 0.0 $elem_inputs
set_output_delay {*}$core_outside -max $elem_budget $elem_outputs
set_output_delay {*}$core_outside -min 0.0 $elem_outputs

# L2 write ports
set_input_delay {*}$core_outside -max $l2_budget $l2_inputs
set_input_delay {*}$core_outside -min 0.0 $l2_inputs
set_output_delay {*}$core_outside -max $l2_budget $l2_outputs
set_output_delay {*}$core_outside -min 0.0 $l2_outputs

# APB slave
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Resets are asynchronous at the pin and land on a two-flop synchronizer in
# their own domain.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0.0 [get_ports presetn]
# A reset reaches its synchronizer within one core period.
set_max_delay 833.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# The synchronizer resolves a release in any cycle, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports take the share of the period that they have in shift in every
# mode, so that shift paths get hold repair in the layout run and no scan
# input is left untimed in func. Chain 35 runs on pclk, the others on clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
# The layout run keeps scan paths for hold repair only and gives them no
# setup budget, since their setup is judged in shift at 10 ns.
if {$ssc_mode eq "layout"} {
    set core_scan_budget 0.0
    set apb_scan_budget 0.0
} else {
    set core_scan_budget [expr {0.2 * $core_period}]
    set apb_scan_budget [expr {0.2 * $apb_period}]
}

set_input_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]

set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[35]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[35]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[35]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[35]}]

if {$ssc_mode eq "layout"} {
    set_input_delay {*}$core_outside -max $core_scan_budget [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
    # Layout run only: scan ports run at the shift period, which sign-off
    # times in shift, so here they keep their hold checks and no setup check.
    set_false_path -setup -from [get_ports {scan_en scan_in*}]
    set_false_path -setup -to [get_ports scan_out*]
}

# SCAN ENABLE IN SHIFT
# As after the shift ECO: the staging macros' gates take scan_en, and the
# other test pins are held at 1 in shift (see the slice's constraints).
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
