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
    error "ssc_slice.sdc: unknown mode $ssc_mode"
}

# CLOCK
if {$ssc_mode eq "shift"} {
    set period 10000.0
} else {
    set period 943.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The staging macro has a typical view only, so its delays take a 10%
# derate and its setup and hold times grow by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_64x64]

# SCAN ENABLE
if {$ssc_mode eq "func"} {
    # Functional timing holds the scan enable low.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$ssc_mode eq "shift"} {
    # Shift timing holds the scan enable high.
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written with ssc_drivers 0, because a driver on the clock
# port would be counted into every arc of the view.
if {![info exists ssc_drivers] || $ssc_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# PORT BUDGETS
set outside [at_mean_arrival clk]

set spine_inputs [get_ports {rst_n ing_valid ing_data* ing_be* ing_tag* ing_word* cfg_channel* cfg_timeout* ctl_flush_req}]
set spine_outputs [get_ports {ing_credit ctl_flush_done ctl_idle}]
set l2_inputs [get_ports l2_ready]
set l2_outputs [get_ports {l2_valid l2_addr* l2_data* l2_mask* l2_last}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

if {$ssc_mode eq "shift"} {
    set spine_budget 2000.0
    set l2_budget 2000.0
} else {
    set spine_budget 250.0
    set l2_budget 525.0
}

# Spine side, from and to the top's registers next to the ingress edge
set_input_delay {*}$outside -max $spine_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# L2 write port, through the top to the die edge
set_input_delay {*}$outside -max $l2_budget $l2_inputs
set_input_delay {*}$outside -min 0.0 $l2_inputs
set_output_delay {*}$outside -max $l2_budget $l2_outputs
set_output_delay {*}$outside -min 0.0 $l2_outputs

# Scan ports take the share of the period that they have in shift in every
# mode, so that shift paths get hold repair in the layout run and no scan
# input is left untimed in func.
# The layout run keeps scan paths for hold repair only and gives them no
# setup budget, since their setup is judged in shift at 10 ns.
if {$ssc_mode eq "layout"} {
    set scan_budget 0.0
} else {
    set scan_budget [expr {0.2 * $period}]
}
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs

if {$ssc_mode eq "layout"} {
    set_input_delay {*}$outside -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
    # Layout run only: scan ports run at the shift period, which sign-off
    # times in shift, so here they keep their hold checks and no setup check.
    set_false_path -setup -from [get_ports {scan_en scan_in*}]
    set_false_path -setup -to [get_ports scan_out*]
}
