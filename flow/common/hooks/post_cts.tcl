# After the tree: SRAM clock pins onto the nearest leaf of their register tree,
# the regions balanced, the constraints again with the tree built, timing
# repair, and the stage's DEF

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

foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set leaves [tree_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    set leaves [list [$block findNet $net_name]]
  }
  set iterm [$inst findITerm $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [center [$driver getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
}
if {[llength $::detached_clock_pins] > 0} {
  utl::info FLW 963 "[llength $::detached_clock_pins] macro clock pins back on their leaf nets"
}

source $::env(FLOW_DIR)/common/clock_balance.tcl
detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree once it stands. Hold is repaired in shift
# first, where the chains are timed, then both checks in the functional mode.
# The constraints' free scan enable would time scan_en against rclk into lclk
# flops under the one-period crossing bound, which no layout meets.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
uplevel #0 [list source $::env(CLOCK_SDC)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set ::env(SIGNOFF_MODE) func
uplevel #0 [list source $::env(CLOCK_SDC)]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_def $::env(RESULTS_DIR)/4_cts.def
