source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl
source $::env(FLOW_DIR)/corners.tcl
if {[info exists ::env(KIT_UPDATE)]} {
  set lib_dir $::env(KIT_UPDATE)/lib
}

# ONE LAYOUT, ONE CORNER
# Setup at SS and hold at FF, in func, each layout extracted here, in full
# where the tool's hook asks for it, so that both are extracted alike.
set corner $::env(CORNER)
read_physical
read_timing $corner
read_db $::env(ENDPOINTS_DB)
if {[info exists ::env(ENDPOINTS_SPEF)]} {
  read_spef $::env(ENDPOINTS_SPEF)
} else {
  set extraction_args {}
  set hook $::env(TOOL_HOOKS)/hooks/exact_extraction.tcl
  if {[file exists $hook]} {
    source $hook
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules {*}$extraction_args
  write_spef $::env(ENDPOINTS_OUT).spef
  read_spef $::env(ENDPOINTS_OUT).spef
}
set ssc_mode func

# PORT BUDGET REFERENCES
# The port budgets count from the register whose clock arrival lies
# nearest the tree's mean, and a few tenths of a picosecond of change in
# the arrivals can make another register the reference, with another
# common clock path. The comparison is on paths, so with REFERENCES the
# ECO is timed against the registers chosen on the base; the constraints
# are read from a copy in which each budget names that register.
if {[info exists ::env(REFERENCES)]} {
  set source [open $::env(REFERENCES)]
  set references [string trim [read $source]]
  close $source
  proc base_reference {clock} {
    if {![dict exists $::references $clock]} {
      error "endpoints: no reference register for $clock in $::env(REFERENCES)"
    }
    return [list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]]
  }
  set source [open $::env(SDC)]
  set text [read $source]
  close $source
  set count [regsub -all {\[at_mean_arrival } $text {[base_reference } text]
  if {$count == 0} {
    error "endpoints: $::env(SDC) has no budget counted from at_mean_arrival"
  }
  set copy [open $::env(ENDPOINTS_OUT).sdc w]
  puts $copy $text
  close $copy
  set ::env(SDC) $::env(ENDPOINTS_OUT).sdc
  read_built_constraints
  puts "endpoints: $count budgets counted from the base's reference registers: [string map [list \n ", "] $references]"
} else {
  read_built_constraints
  set sink [open $::env(ENDPOINTS_OUT).references w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set arguments [at_mean_arrival $clock]
    set at [lsearch $arguments -reference_pin]
    if {$at < 0} {
      error "endpoints: $clock has no reference register"
    }
    puts $sink "$clock [get_full_name [lindex $arguments $at+1]]"
  }
  close $sink
}

# ENDPOINTS
# Every register data pin and output port, with its worst slack, and
# whether the edit can reach it: an endpoint in the fanout of a changed
# net's pins counts as changed.
set changed {}
set source [open $::env(CHANGED_NETS)]
foreach name [split [string trim [read $source]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net]} {
    lappend changed {*}[get_pins -quiet -of_objects $net]
  }
}
close $source
set reached {}
if {[llength $changed]} {
  foreach pin [get_fanout -from $changed -endpoints_only] {
    dict set reached [get_full_name $pin] 1
  }
}
set check [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]
set sink [open $::env(ENDPOINTS_OUT) w]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set name [get_full_name $pin]
  set slack [get_property $pin $check]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    continue
  }
  puts $sink [format "%s %.2f %d" $name $slack [dict exists $reached $name]]
}
close $sink
puts "endpoints: [llength [dict keys $reached]] reached from [llength $changed] pins of changed nets"
