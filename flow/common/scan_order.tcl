# Scan chains ordered on the built tree
#
# Each chain keeps its flops and its regions as stitched after global
# placement. Within a region the flops now run from the latest clock arrival
# to the earliest, so that no link captures later than it launches, and where
# a chain steps into a region whose first flop is clocked more than
# SCAN_LOCKUP_SKEW ps after the last flop of the region it leaves, a lockup
# latch on the launching flop's clock takes the step.

source $::env(FLOW_DIR)/common/clock_procs.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  utl::error FLW 990 "no lockup cell $::env(SCAN_LOCKUP_CELL)"
}

proc scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm SI] ne "NULL"}]
}

# next scan flop behind a net, through buffers, or the chain's output buffer
proc next_on_chain {net} {
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return $inst
      }
      if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
        return $inst
      }
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return {}
}

proc clock_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Latest arrival first, in bins of a few ps; within a bin the nearest flop
# comes next, which keeps the links short where the order leaves a choice.
proc arrival_order {insts previous bin_width} {
  set timed {}
  foreach inst $insts {
    lappend timed [list $inst [clock_arrival $inst]]
  }
  set timed [lsort -real -decreasing -index 1 $timed]
  set order {}
  while {[llength $timed] > 0} {
    set bin_start [lindex $timed 0 1]
    set bin {}
    while {[llength $timed] > 0 && [lindex $timed 0 1] >= $bin_start - $bin_width} {
      lappend bin [lindex $timed 0 0]
      set timed [lrange $timed 1 end]
    }
    while {[llength $bin] > 0} {
      set best 0
      if {$previous ne ""} {
        set best_distance {}
        for {set index 0} {$index < [llength $bin]} {incr index} {
          set candidate [distance $previous [lindex $bin $index]]
          if {$best_distance eq "" || $candidate < $best_distance} {
            set best $index
            set best_distance $candidate
          }
        }
      }
      set previous [lindex $bin $best]
      lappend order $previous
      set bin [lreplace $bin $best $best]
    }
  }
  return $order
}

# functional buffers left with no load once their scan load moved
proc remove_unloaded_buffers {nets} {
  set block [ord::get_db_block]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[$net getBTerms] ne ""} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      set driver [$net getFirstOutput]
      if {$loads > 0 || $driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets $next
  }
}

set bin_width 2.0
set lockup_skew $::env(SCAN_LOCKUP_SKEW)
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
set links [open $::env(RESULTS_DIR)/scan_links.txt w]
puts $links "chain position flop region arrival_ps"
set latch_count 0
set freed_nets {}

foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock numbers
  foreach number [split $numbers ,] {
    set head [[$block findBTerm "scan_in\[$number\]"] getNet]

    # chain as stitched, and the net that feeds its first flop
    set flops {}
    set net $head
    set tail_buffer {}
    while {1} {
      set inst [next_on_chain $net]
      if {$inst eq ""} {
        utl::error FLW 985 "chain $number breaks after [llength $flops] flops"
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        set tail_buffer $inst
        break
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # runs of one region, in their stitched order
    set segments {}
    set current {}
    set current_region {}
    foreach inst $flops {
      set region [clock_region [[$inst findITerm CLK] getNet]]
      if {$region ne $current_region && [llength $current] > 0} {
        lappend segments [list $current_region $current]
        set current {}
      }
      set current_region $region
      lappend current $inst
    }
    lappend segments [list $current_region $current]

    # A synchronizer's first stage must feed its second stage and one flop's
    # SI at most, so it never ends a region, where a latch or the scan output
    # may follow.
    set order {}
    set previous {}
    foreach segment $segments {
      lassign $segment region members
      set sorted [arrival_order $members $previous $bin_width]
      set last [expr {[llength $sorted] - 1}]
      while {$last > 0 && [string match *stage1* [[lindex $sorted $last] getName]]} {
        incr last -1
      }
      if {$last != [llength $sorted] - 1} {
        set moved [lindex $sorted $last]
        set sorted [concat [lreplace $sorted $last $last] [list $moved]]
      }
      lappend order [list $region $sorted]
      set previous [lindex $sorted end]
    }

    # links, with a lockup latch where the next region is clocked late
    set source $head
    set previous {}
    set position 0
    foreach segment $order {
      lassign $segment region members
      set first [lindex $members 0]
      if {$previous ne "" && [clock_arrival $first] - [clock_arrival $previous] > $lockup_skew} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${number}_$latch_count"]
        set latch_net [odb::dbNet_create $block "scan_lockup_${number}_${latch_count}_q"]
        [$latch findITerm D] connect $source
        [$latch findITerm Q] connect $latch_net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        foreach supply {VDD VSS} {
          [$latch findITerm $supply] connect [$block findNet $supply]
        }
        lassign [center $previous] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        utl::info FLW 986 [format "chain %d: lockup latch from %s (%.1f ps) to %s (%.1f ps)" $number \
          [$previous getName] [clock_arrival $previous] [$first getName] [clock_arrival $first]]
        set source $latch_net
        incr latch_count
      }
      foreach inst $members {
        set si [$inst findITerm SI]
        set old [$si getNet]
        if {$old ne $source} {
          $si disconnect
          $si connect $source
          lappend freed_nets $old
        }
        set source [[$inst findITerm QN] getNet]
        puts $links [format "%d %d %s %s %.1f" $number $position [$inst getName] $region [clock_arrival $inst]]
        incr position
        set previous $inst
      }
    }
    set tail_input [$tail_buffer findITerm A]
    if {[$tail_input getNet] ne $source} {
      lappend freed_nets [$tail_input getNet]
      $tail_input disconnect
      $tail_input connect $source
    }
    puts $report "$number $clock [llength $flops] [[lindex $order 0 1 0] getName] [$previous getName]"
  }
}
close $report
close $links

remove_unloaded_buffers [lsort -unique $freed_nets]
utl::info FLW 987 "scan chains ordered by clock arrival, $latch_count lockup latches"
detailed_placement
estimate_parasitics -placement
