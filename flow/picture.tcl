source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/settings/$::env(LEVEL).tcl

read_physical
read_def $::env(DEF)
set block [ord::get_db_block]

# DISPLAY
# Cells and wires are drawn through highlight groups, whose colours are
# fixed: 1 yellow, 5 dark green, 6 dark magenta, 7 blue. The selection is
# drawn twice as thick as a highlight.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# BLOCKS AND MACROS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    gui::highlight_inst [$inst getName] 7
  }
}

switch $::env(PICTURE) {
  routed {
    # SIGNAL WIRING
    # M4 and above in one dark grey, so that the wiring reads as density
    # under the clock
    gui::set_display_controls "Nets/Signal" visible true
    foreach layer [[ord::get_db_tech] getLayers] {
      set level [$layer getRoutingLevel]
      if {$level > 0 && $level < 4} {
        gui::set_display_controls "Layers/[$layer getName]" visible false
      } elseif {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" color "#303030"
      }
    }

    # CLOCK NETS
    # Trunk and upper tree levels thick in yellow, leaf and gated nets thin
    # in dark green, each with the cell that drives it
    set trunk 0
    set leaves 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      set gated [expr {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]}]
      if {$gated || [string match *leaf* [$net getName]]} {
        gui::highlight_net [$net getName] 5
        if {$driver ne "NULL" && !$gated} {
          gui::highlight_inst [[$driver getInst] getName] 5
        }
        incr leaves
      } else {
        gui::selection_add_net [$net getName]
        if {$driver ne "NULL"} {
          gui::selection_add_inst [[$driver getInst] getName]
        }
        incr trunk
      }
    }
    puts "picture: clock nets $trunk trunk and upper, $leaves leaf and gated"
  }
  hold {
    # HOLD CELLS
    # Over every other logic cell in dark magenta
    set count 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE"} {
        continue
      }
      if {[regexp {hold\d+$} [$inst getName]]} {
        gui::highlight_inst [$inst getName] 1
        incr count
      } else {
        gui::highlight_inst [$inst getName] 6
      }
    }
    puts "picture: hold cells $count"
  }
  shift_eco {
    # SHIFT ECO CELLS
    # The gated enables of the staging macros, drawn thick in yellow over
    # every other logic cell in dark magenta
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE CORE_TIELOW}} {
        continue
      }
      if {[string match *_sram.idle_* [$inst getName]]} {
        gui::selection_add_inst [$inst getName]
        gui::highlight_inst [$inst getName] 1
        incr count
      } else {
        gui::highlight_inst [$inst getName] 6
      }
    }
    puts "picture: shift ECO cells $count"
  }
  spares {
    # SPARE CELLS
    # Spare groups thick in yellow over every other logic cell in dark
    # magenta
    set count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
        continue
      }
      if {[string match spare_* [$inst getName]]} {
        gui::selection_add_inst [$inst getName]
        gui::highlight_inst [$inst getName] 1
        incr count
      } else {
        gui::highlight_inst [$inst getName] 6
      }
    }
    puts "picture: spare cells $count"
  }
  metal_eco {
    # METAL-ONLY ECO
    # The changed nets thick in yellow, the spares that the ECO took in
    # blue, the free spares in dark green
    gui::set_display_controls "Nets/Signal" visible true
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] in {ROUTING CUT}} {
        gui::set_display_controls "Layers/[$layer getName]" visible false
      }
    }
    set source [open $::env(CHANGED_NETS)]
    set changed [split [string trim [read $source]] \n]
    close $source
    foreach name $changed {
      gui::selection_add_net $name
    }
    set used 0
    foreach inst [$block getInsts] {
      if {![string match spare_* [$inst getName]]} {
        continue
      }
      set taken 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] in $changed && ![string match spare_*_tie_net [$net getName]]} {
          set taken 1
        }
      }
      if {$taken} {
        gui::highlight_inst [$inst getName] 7
        incr used
      } else {
        gui::highlight_inst [$inst getName] 5
      }
    }
    puts "picture: [llength $changed] changed nets, $used spares taken"
  }
  default {
    fail "PICTURE is routed, hold, shift_eco, spares or metal_eco, not $::env(PICTURE)"
  }
}

# the area is given, since an offscreen view has no window size of its own
set die [$block getDieArea]
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width $::env(PICTURE_WIDTH) $::env(IMAGE)
