# Nets left with routing violations lose their wires and are routed again
#
# A few violations can remain at an SRAM's pin edge, where the hold buffers of
# its inputs crowd the access points. Routing those nets afresh, with new
# guides, has cleared them, so we try it up to five times (in top-clock-2-0,
# three rounds left 12 at SRAM pins and a fourth cleared them). A violation that
# survives the first round is hemmed in by the neighbors' wires, so the later
# rounds also reroute every signal net with a pin within 2 um of it. Clock
# nets keep their wires, to leave the balanced tree as it is.

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set block [ord::get_db_block]
set window [ord::microns_to_dbu 2.0]
for {set round 1} {$round <= 5} {incr round} {
  set names {}
  set boxes {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ ""} $name]
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
    if {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $line match x0 y0 x1 y1]} {
      lappend boxes [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
  }
  close $file
  if {[llength $names] == 0} {
    break
  }

  # neighbors of the markers, from the second round on
  if {$round > 1} {
    foreach inst [$block getInsts] {
      set inst_box [$inst getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$inst_box xMax] < $x0 - $window || [$inst_box xMin] > $x1 + $window
            || [$inst_box yMax] < $y0 - $window || [$inst_box yMin] > $y1 + $window} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] in $names} {
            continue
          }
          set pin_box [$iterm getBBox]
          if {[$pin_box xMax] < $x0 - $window || [$pin_box xMin] > $x1 + $window
              || [$pin_box yMax] < $y0 - $window || [$pin_box yMin] > $y1 + $window} {
            continue
          }
          lappend names [$net getName]
        }
      }
    }
  }
  utl::info FLW 980 "reroute round $round: [llength $names] nets: [join $names]"

  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 981 "net $name of the violation report is not in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -verbose 1
}
