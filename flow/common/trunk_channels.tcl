# Each lclkN trunk through the channel south of its lane
#
# The tree builder lays the trunk wherever its buffers land, which was the
# channel north of the lane or the north strip. The trunk buffers between the
# lane's west edge and the band's first SRAM move to the middle of the channel
# south of the lane, so that the run east to the bank lies in that channel.
# This comes before the regions are balanced, which then allow for the longer
# path to the lane's pin.

if {![info exists ::env(CLOCK_TRUNK_CHANNELS)]} {
  return
}

source $::env(FLOW_DIR)/common/clock_procs.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]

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

  set moved 0
  foreach net [trunk_nets $block $clock] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x > [$lane_box xMin] && $x < $east} {
      $inst setLocation [$box xMin] [expr {$channel_y - [$box getDY] / 2}]
      incr moved
    }
  }
  utl::info FLW 993 [format "%s: %d trunk buffers to the channel at y %.2f um" $clock $moved \
    [expr {double($channel_y) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement
