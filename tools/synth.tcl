# ARGUMENTS
array set arg {
    -variant normal
    -mode layout
    -lines 64
    -threads 8
    -macro_lib {}
    -macro_lef {}
}
array set arg $argv
foreach key {-top -out -sdc -rtl -libs -lefs -rc} {
    if {![info exists arg($key)]} {
        error "synth.tcl: $key is required"
    }
}
set top $arg(-top)
set out $arg(-out)
file mkdir $out

set_thread_count $arg(-threads)

# LIBRARIES
# The first file sets the time unit (ps), so macros, whose views may be in
# ns, come after the standard cells.
foreach lib [concat $arg(-libs) $arg(-macro_lib)] {
    read_liberty $lib
}
foreach lef [concat $arg(-lefs) $arg(-macro_lef)] {
    read_lef $lef
}
flow_source $arg(-rc)

# CELLS
# Every flop must have a rising-edge scan twin (SDFHx*), because the layout
# flow swaps them after the floorplan. DFFHQx4 has none. The fractional
# drives are barred as in the layout flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

if {$arg(-variant) eq "kitupdate"} {
    # The kit update withdraws every two-input XOR and XNOR, and the lowest
    # drive of each AO and OA family, whether or not it is barred already.
    set withdrawn {}
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {[regexp {^X(N)?OR2} $name]} {
            lappend withdrawn $name
        } elseif {[regexp {^((?:AO|OA)[0-9]+)x([0-9p]+)_(ASAP7_75t_[A-Z]+)$} $name -> family drive flavor]} {
            set strength [string map {p .} $drive]
            if {[string index $strength 0] eq "."} {
                set strength 0$strength
            }
            set key $family/$flavor
            if {![info exists lowest($key)] || $strength < [lindex $lowest($key) 0]} {
                set lowest($key) [list $strength $name]
            }
        }
    }
    foreach key [array names lowest] {
        lappend withdrawn [lindex $lowest($key) 1]
    }
    set withdrawn [lsort -unique $withdrawn]
    set_dont_use $withdrawn

    set file [open $out/1_synth_withdrawn.txt w]
    puts $file [join $withdrawn \n]
    close $file
}

# DESIGN RULES
# Registers keep their names and polarity, and equal or constant ones stay,
# so that equivalence and the rtl check of sign-off can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# SOURCES
if {$top eq "ssc_slice"} {
    read_rtl -top $top -parameter LINES=$arg(-lines) $arg(-rtl)
} elseif {[llength $arg(-macro_lib)]} {
    read_rtl -top $top $arg(-rtl)
} else {
    # Without the slice's timing view the top is built around a black box.
    read_rtl -top $top -blackbox ssc_slice $arg(-rtl)
}

# CONSTRAINTS
set ssc_mode $arg(-mode)
read_sdc -read_dir /opt/signoff $arg(-sdc)

# SYNTHESIS
# Wide nets get their buffer trees here, so that the netlist's own timing
# stays near the layout estimate. The layout flow may build them anew.
set_layout_estimate -figures {pin_trees 8}
synthesize -stages $out/1_synth_stages
write_hints $out/1_synth_stages

# RESULTS
write_netlist $out/1_synth.v
report_results > $out/1_synth_results.txt
report_estimate -path_count 4 > $out/1_synth_estimate.txt
report_checks -path_count 20 > $out/1_synth_paths.txt
report_cell_usage > $out/1_synth_cells.txt

# CELL COUNTS
set total 0
set flops 0
set gates 0
array set flavors {L 0 SL 0 R 0 other 0}
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    incr total
    if {[string match DFF* $ref]} {
        incr flops
    }
    if {[string match ICG* $ref]} {
        incr gates
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $ref -> flavor]} {
        incr flavors($flavor)
    } else {
        incr flavors(other)
    }
}
set file [open $out/1_synth_counts.txt w]
puts $file "cells $total"
puts $file "flops $flops"
puts $file "clock_gates $gates"
puts $file "lvt $flavors(L)"
puts $file "slvt $flavors(SL)"
puts $file "rvt $flavors(R)"
puts $file "macros_and_blocks $flavors(other)"
puts $file [format "slvt_share %.3f" [expr {$total ? double($flavors(SL)) / $total : 0.0}]]
set worst [worst_slack -max]
if {$worst > 1e29} {
    puts $file "worst_slack_ps none"
} else {
    puts $file [format "worst_slack_ps %.1f" $worst]
}
puts $file [format "total_negative_slack_ps %.1f" [total_negative_slack -max]]
close $file
