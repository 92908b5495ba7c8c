# Each lclkN trunk through the channel south of its lane, and straight to the lane pin
#
# The tree builder lays the trunk wherever its buffers land, which was the
# channel north of the lane or the north strip. The trunk buffers between the
# lane's west edge and the band's first SRAM that feed the bank alone move to
# the middle of the channel south of the lane, so that the run east to the
# bank lies in that channel. A buffer that also feeds the lane's clock pin
# moves to the west gap at the port's height instead, because from the channel
# the clock to the pin ran east and back. This comes before the regions are
# balanced.

if {![info exists ::env(CLOCK_TRUNK_CHANNELS)]} {
  return
}

source $::env(FLOW_DIR)/common/clock_procs.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

foreach entry $::env(CLOCK_TRUNK_CHANNELS) {
  lassign [split $entry =] clock lane_name
  set lane [$block findInst $lane_name]
  if {$lane eq "NULL"} {
    utl::error FLW 992 "no partition $lane_name for the trunk of $clock"
  }
  set lane_box [$lane getBBox]

  # channel floor and the band's first SRAM
  set floor [$core yMin]
  set east [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || $inst eq $lane} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$lane_box xMax] && [$box yMax] > [$lane_box yMin] && [$box yMin] < [$lane_box yMax]} {
      set east [expr {min($east, [$box xMin])}]
    }
    if {[$box yMax] <= [$lane_box yMin] && [$box xMin] < [$lane_box xMax] && [$box xMax] > [$lane_box xMin]} {
      set floor [expr {max($floor, [$box yMax])}]
    }
  }
  set channel_y [expr {([$lane_box yMin] + $floor) / 2}]

  # buffers on the way from the port to the lane's clock pin
  set trunk [trunk_nets $block $clock]
  set pin_path {}
  foreach iterm [$lane getITerms] {
    if {[lsearch -exact $trunk [$iterm getNet]] < 0} {
      continue
    }
    set net [$iterm getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
      set inst [$driver getInst]
      lappend pin_path $inst
      set net [[$inst findITerm A] getNet]
    }
  }
  if {[llength $pin_path] == 0} {
    utl::error FLW 994 "$clock reaches no clock pin of $lane_name"
  }

  # west gap beside the lane, at the height of the port
  set port_box [[$block findBTerm $clock] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set gap_x [expr {([$core xMin] + [$lane_box xMin]) / 2 - int($dbu / 2)}]

  set to_channel 0
  set to_gap 0
  foreach net $trunk {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x <= [$lane_box xMin] || $x >= $east} {
      continue
    }
    if {[lsearch -exact $pin_path $inst] >= 0} {
      $inst setLocation [expr {$gap_x - [$box getDX] / 2}] [expr {$port_y - [$box getDY] / 2}]
      incr to_gap
    } else {
      $inst setLocation [$box xMin] [expr {$channel_y - [$box getDY] / 2}]
      incr to_channel
    }
  }
  utl::info FLW 993 [format "%s: %d trunk buffers to the channel at y %.2f um, %d to the west gap at y %.2f um" \
    $clock $to_channel [expr {double($channel_y) / $dbu}] $to_gap [expr {double($port_y) / $dbu}]]
}
detailed_placement
