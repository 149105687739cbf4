# THE 1.20 GHZ GRADE
# The slice's constraints at a core period of 833 ps. They follow the
# 943 ps grade's line for line except for the period, the port budgets,
# which are derived again from flat timing (Constraints note, "Port
# budgets of the 1.20 GHz grade"), and the scan enable in shift, which
# reaches the staging macros' gates as after the shift ECO.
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
    error "ssc_slice_1200.sdc: unknown mode $ssc_mode"
}

# CLOCK
if {$ssc_mode eq "shift"} {
    set period 10000.0
} else {
    set period 833.0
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

# Each budget is the worst outside time of its group in flat timing plus
# the measured gap between flat and level timing, rounded up to 5 ps.
if {$ssc_mode eq "shift"} {
    set spine_in_budget 2000.0
    set spine_out_budget 2000.0
    set l2_in_budget 2000.0
    set l2_out_budget 2000.0
} else {
    set spine_in_budget 280.0
    set spine_out_budget 435.0
    set l2_in_budget 525.0
    set l2_out_budget 490.0
}

# Spine side, from and to the top's registers next to the ingress edge
set_input_delay {*}$outside -max $spine_in_budget $spine_inputs
set_input_delay {*}$outside -min 0.0 $spine_inputs
set_output_delay {*}$outside -max $spine_out_budget $spine_outputs
set_output_delay {*}$outside -min 0.0 $spine_outputs

# L2 write port, through the top to the die edge
set_input_delay {*}$outside -max $l2_in_budget $l2_inputs
set_input_delay {*}$outside -min 0.0 $l2_inputs
set_output_delay {*}$outside -max $l2_out_budget $l2_outputs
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
