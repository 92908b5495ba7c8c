# RLS engine region: the east column below the SRAM rows of bands 0 to 2

source $::env(FLOW_DIR)/osorno_rce/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

# registers by module, and the logic in the fan-in of each module's registers
proc module_of {name} {
  if {[regexp {^(u_[a-z]+[0-9]*)[.]} $name -> module]} {
    return $module
  }
  return top
}

set owners [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set module [module_of [$inst getName]]
  dict set owners [$inst getName] [list $module]
  set d [$inst findITerm D]
  if {$d ne "NULL"} {
    lappend queue [list $d $module]
  }
}

# A cell in the cones of two modules' registers stays free.
while {[llength $queue] > 0} {
  set next {}
  foreach entry $queue {
    lassign $entry iterm module
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [string match TIE* [$master getName]]} {
      continue
    }
    set name [$inst getName]
    set seen [expr {[dict exists $owners $name] ? [dict get $owners $name] : {}}]
    if {$module in $seen} {
      continue
    }
    dict set owners $name [concat $seen [list $module]]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend next [list $input $module]
      }
    }
  }
  set queue $next
}

set members {}
set area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $owners $name] || [dict get $owners $name] ne "u_engine" || [$inst getGroup] ne "NULL"} {
    continue
  }
  lappend members $inst
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# band boxes between the lane's east edge and the SRAM row's east end, from
# the lane's bottom to the halo below its SRAMs
set lanes [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rce_lane" && [regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    dict set lanes $index [$inst getBBox]
  } elseif {[string match fakeregfile* $master]} {
    lappend srams [$inst getBBox]
  }
}

set halo [expr {int($macro_halo * $dbu)}]
set boxes {}
foreach band {0 1 2} {
  set lane [dict get $lanes $band]
  set sram_bottom [$lane yMax]
  set sram_east [$lane xMax]
  foreach box $srams {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle > [$lane yMin] && $middle < [$lane yMax]} {
      set sram_bottom [expr {min($sram_bottom, [$box yMin])}]
      set sram_east [expr {max($sram_east, [$box xMax])}]
    }
  }
  set x0 [expr {[$lane xMax] + 2 * $halo}]
  set y0 [expr {[$core yMin] + (([$lane yMin] - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
  set y1 [expr {[$core yMin] + (($sram_bottom - $halo - [$core yMin]) / $row_height) * $row_height}]
  lappend boxes [list $x0 $y0 $sram_east $y1]
}

# The gate banks of lclk0 to lclk2 stand inside these boxes: each box is cut
# into the parts below and above its bank's rows.
set cut_boxes {}
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set parts [list $box]
  foreach region [$block getRegions] {
    foreach bank [$region getBoundaries] {
      if {[$bank xMax] <= $x0 || [$bank xMin] >= $x1 || [$bank yMax] <= $y0 || [$bank yMin] >= $y1} {
        continue
      }
      set parts [list [list $x0 $y0 $x1 [expr {[$bank yMin] - $row_height}]] \
        [list $x0 [expr {[$bank yMax] + $row_height}] $x1 $y1]]
    }
  }
  lappend cut_boxes {*}$parts
}

# Members must stay inside, while repair and clock buffers may stand there too.
set region [odb::dbRegion_create $block engine]
$region setRegionType INCLUSIVE
set room 0.0
foreach box $cut_boxes {
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set room [expr {$room + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set group [odb::dbGroup_create $region engine]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 978 [format "engine region: %d cells, %.1f um2 in %d boxes of %.1f um2 (%.1f%%)" \
  [llength $members] $area [llength $cut_boxes] $room [expr {100.0 * $area / $room}]]
