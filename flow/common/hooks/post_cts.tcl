# After the tree: the SRAM clock pins back on their register tree, the regions
# balanced, the SRAMs moved ahead of their registers, the constraints again
# with the tree built, timing repair, and the stage's DEF

source $::env(FLOW_DIR)/common/clock_procs.tcl
set block [ord::get_db_block]

# nets of a clock tree that drive register clock pins
proc tree_leaves {root} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set drives_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set drives_flops 1
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
    if {$drives_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM gets a buffer of its own beside its clock pins (25 fF each),
# driven from the net that feeds the nearest leaf buffer of its gate's tree,
# so that it stands as one more leaf. Hung on a leaf net directly, four SRAMs
# slowed that leaf by 70 ps. The SRAMs join before the regions are balanced:
# balanced without their load, the gate's registers came out 13 to 21 ps
# later at SS, and flat hold on the final decisions failed.
set macro_pins [dict create]
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin
}
set macro_buffers {}
dict for {key pins} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  lassign [[$inst findITerm [lindex $pins 0]] getAvgXY] found pin_x pin_y
  set feed $root
  set best_distance {}
  foreach leaf [tree_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    lassign [center [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set feed [[[$driver getInst] findITerm A] getNet]
      set best_distance $distance
    }
  }
  set net [odb::dbNet_create $block clock_macro_[$inst getId]]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_MACRO_BUFFER)] \
    clock_macro_buffer_[$inst getId]]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  set step [expr {2 * [$block getDbUnitsPerMicron]}]
  set side [expr {[$inst getOrient] eq "MY" ? $step : -$step}]
  $buffer setLocation [expr {int($pin_x) + $side}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend macro_buffers [list $buffer $inst $pins $root]
}
if {[dict size $macro_pins] > 0} {
  utl::info FLW 963 "[dict size $macro_pins] macros back on the tree, each behind a buffer of its own"
}
detailed_placement

source $::env(FLOW_DIR)/common/trunk_channels.tcl
source $::env(FLOW_DIR)/common/clock_balance.tcl
detailed_placement

# SRAMs early by plan
# The SRAM buffers behind one gate move up its tree together, a stage at a
# time, until every input of those SRAMs meets hold at the fast corner by
# CLOCK_MACRO_HOLD_MARGIN. An SRAM's clock must lead each register that
# launches into it by the hold time and uncertainty less that register's
# clock-to-output and wire, so the earliest of those registers at FF, where
# hold needs it, sets the lead. The margin covers what hold repair keeps in
# hand at this stage, which padded SRAM inputs that met hold by up to 14 ps.
# Moved one by one, the SRAMs left behind kept loading the registers' tree,
# and the lane's skew went over 100 ps. No buffer goes higher than the output
# of the first buffer after the gate: loaded with the SRAM wires, the gate
# (ICGx2) made its registers 60 ps later.
proc macro_hold {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "SIGNAL"} {
      lappend inputs [sta::db_to_sta_pin $iterm]
    }
  }
  set worst {}
  set binding {- 0.0}
  set earliest {- 0.0}
  foreach end [find_timing_paths -path_delay min -corner $::env(CLOCK_HOLD_CORNER) -to $inputs \
                 -group_path_count [llength $inputs] -endpoint_path_count 1] {
    # The clock path's early arrival at the register against the SRAM's late
    # one, with the shared part's pessimism given back (the path's methods
    # give seconds).
    foreach pin [get_pins -of_objects [get_property [get_property $end startpoint] instance]] {
      if {![get_property $pin is_register_clock]} {
        continue
      }
      set lead [expr {[get_property $pin arrival_min_rise] - ([$end target_clk_arrival] + [$end check_crpr]) * 1e12}]
      if {[lindex $earliest 0] eq "-" || $lead < [lindex $earliest 1]} {
        set earliest [list [get_full_name $pin] $lead]
      }
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set binding [list [get_full_name $pin] $lead]
      }
    }
  }
  return [list $worst {*}$binding {*}$earliest]
}

if {[llength $macro_buffers] > 0} {
  estimate_parasitics -placement
  set gate_buffers [dict create]
  foreach entry $macro_buffers {
    dict lappend gate_buffers [[lindex $entry 3] getName] $entry
  }
  for {set round 0} {$round < 10} {incr round} {
    set moved 0
    set short {}
    dict for {root_name entries} $gate_buffers {
      set holds [lmap entry $entries {lindex [macro_hold [lindex $entry 1]] 0}]
      if {[tcl::mathfunc::min {*}$holds] < $::env(CLOCK_MACRO_HOLD_MARGIN)} {
        lappend short {*}$entries
      }
    }
    foreach entry $short {
      lassign $entry buffer inst pins root
      set driver [[[$buffer findITerm A] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set above [[[$driver getInst] findITerm A] getNet]
      if {$above eq "NULL" || [$above getId] == [$root getId]} {
        continue
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $above
      incr moved
    }
    if {$moved == 0} {
      break
    }
    estimate_parasitics -placement
  }
  # A buffer that moved up a stage leads by a whole stage, more than hold
  # needs (lane 2's register files led their registers by 83 ps at SS and
  # kept up to 32 ps of hold at FF, and the lane's skew across the hierarchy
  # was 85.4 ps). Each buffer takes the size that leaves the least hold above
  # CLOCK_MACRO_HOLD_MARGIN.
  if {[info exists ::env(CLOCK_MACRO_TRIM_BUFFERS)]} {
    foreach entry $macro_buffers {
      lassign $entry buffer inst pins root
      set best {}
      foreach master [list [[$buffer getMaster] getName] {*}$::env(CLOCK_MACRO_TRIM_BUFFERS)] {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set hold [lindex [macro_hold $inst] 0]
        if {$hold >= $::env(CLOCK_MACRO_HOLD_MARGIN) && ($best eq "" || $hold < [lindex $best 1])} {
          set best [list $master $hold]
        }
      }
      if {$best eq ""} {
        set best [list $::env(CLOCK_MACRO_BUFFER)]
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    }
    estimate_parasitics -placement
  }

  foreach entry $macro_buffers {
    lassign $entry buffer inst pins root
    lassign [macro_hold $inst] worst binding lead earliest earliest_lead
    utl::info FLW 964 [format "%s: hold %.1f ps at %s, set by %s with the clock %.1f ps ahead of it; earliest register %s at %.1f ps; from %s" \
      [$inst getName] $worst $::env(CLOCK_HOLD_CORNER) $binding $lead $earliest $earliest_lead \
      [[[$buffer findITerm A] getNet] getName]]
    utl::info FLW 965 "[$inst getName]: clock buffer [[$buffer getMaster] getName]"
  }
  detailed_placement
}
estimate_parasitics -placement

# Spare flops were left free while the tree was built and balanced. Repair
# from here on must leave them as they are (repair in this stage made the
# top's spare flops RVT in a trial).
if {[info exists ::env(SPARE_CELLS)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# Port budgets follow the tree once it stands. Hold is repaired in shift
# first, where the chains are timed, then both checks in the functional mode.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CLOCK_SDC)]
source $::env(FLOW_DIR)/common/scan_order.tcl

# scan_order.tcl ends with placement parasitics, which the port buffers' slack
# below reads.

# input port buffers and their slack
set port_buffers {}
if {[info exists ::env(PORT_DELAY_CELL)]} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/Y]
    lappend port_buffers [list $inst [get_property $pin slack_max] [get_property $pin slack_min]]
  }
}

# Hold cells at register-file pins. Hold repair pads some SRAM inputs that
# meet hold without the cell (one SRAM's write data took 23 cells whose pins
# met hold by 19 to 26 ps at FF without them, inserted while repairing other
# endpoints), so a cell that drives register-file pins alone goes again where
# those pins keep CLOCK_MACRO_HOLD_MARGIN at the hold corner without its
# delay. A cell that stays is named with the hold it leaves, and the FLW-0964
# lines above give its SRAM's lead.
proc free_macro_hold_cells {} {
  if {![info exists ::env(CLOCK_MACRO_HOLD_MARGIN)] || ![info exists ::env(CTS_DETACHED_MACROS)]} {
    return
  }
  set freed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set pins {}
    set others 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match $::env(CTS_DETACHED_MACROS) [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [sta::db_to_sta_pin $iterm]
      } else {
        incr others
      }
    }
    if {[llength $pins] == 0 || $others > 0} {
      continue
    }
    set path [lindex [find_timing_paths -path_delay min -corner $::env(CLOCK_HOLD_CORNER) -to $pins] 0]
    set delay {}
    set before {}
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq "[$inst getName]/Y" && $before ne ""} {
        set delay [expr {[get_property $point arrival] - $before}]
      }
      set before [get_property $point arrival]
    }
    if {$delay eq ""} {
      utl::error FLW 966 "[$inst getName]: its worst register-file path does not pass through it"
    }
    set without [expr {[get_property $path slack] - $delay}]
    if {$without >= $::env(CLOCK_MACRO_HOLD_MARGIN)} {
      lappend freed [$inst getName]
    } else {
      utl::info FLW 967 [format "%s kept: %s meets hold by %.1f ps at %s without it" \
        [$inst getName] [get_full_name [get_property $path endpoint]] $without $::env(CLOCK_HOLD_CORNER)]
    }
  }
  utl::info FLW 968 "[llength $freed] hold cells at register-file pins removed, which met hold by $::env(CLOCK_MACRO_HOLD_MARGIN) ps without them"

  # remove_buffers with no names would strip every buffer
  if {[llength $freed] > 0} {
    remove_buffers {*}$freed
    estimate_parasitics -placement
  }
}

# The kit's delay cells are freed for this hold repair alone, so that setup
# repair and the tree never pick them.
set ::env(SIGNOFF_MODE) shift
uplevel #0 [list source $::env(CLOCK_SDC)]

# Shift bounds scan_en to one lane period at every scan flop and gate, and no
# functional path times its tree, so a level whose tree is too slow for that
# repairs setup here.
if {[info exists ::env(SHIFT_SETUP_MARGIN)]} {
  # the functional case analysis on scan_en outlives sourcing shift's
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]

  # The partitions' pins get a share of the bound in the flow alone, since
  # their timing views hold no scan_en arc and flat timing sums both levels.
  if {[info exists ::env(SHIFT_PARTITION_PINS)]} {
    set_max_delay $::env(SHIFT_PARTITION_BUDGET) -from [get_ports $::env(SCAN_ENABLE_PORT)] \
      -to [get_pins $::env(SHIFT_PARTITION_PINS)]
  }
  repair_timing -setup -setup_margin $::env(SHIFT_SETUP_MARGIN) -verbose

  # Later repairs run in func, where scan_en is constant, and would size its
  # tree down for area, so the tree is kept as repaired here.
  set scan_enable_tree {}
  set nets [list [$block findNet $::env(SCAN_ENABLE_PORT)]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend scan_enable_tree [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  set_dont_touch [get_cells $scan_enable_tree]
  utl::info FLW 999 "[llength $scan_enable_tree] cells of the scan enable's tree kept from later repairs"
}
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# An input whose path is short of hold gets a delay cell as its port buffer,
# so that the one cell serves as both and its chain needs one cell fewer.
# Paths with less than PORT_DELAY_SETUP_SLACK ps of setup keep their buffer.
if {[llength $port_buffers] > 0} {
  set delay_master [[ord::get_db] findMaster $::env(PORT_DELAY_CELL)]
  set swapped 0
  foreach entry $port_buffers {
    lassign $entry inst setup hold
    set hold [expr {min($hold, [get_property [get_pins [$inst getName]/Y] slack_min])}]
    if {$hold < 0 && $setup > $::env(PORT_DELAY_SETUP_SLACK)} {
      $inst swapMaster $delay_master
      incr swapped
    }
  }
  utl::info FLW 995 "$swapped of [llength $port_buffers] input port buffers made $::env(PORT_DELAY_CELL)"
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
free_macro_hold_cells

if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set ::env(SIGNOFF_MODE) func
uplevel #0 [list source $::env(CLOCK_SDC)]

repair_timing_helper
free_macro_hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {[info exists ::env(SPARE_CELLS)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

write_def $::env(RESULTS_DIR)/4_cts.def
