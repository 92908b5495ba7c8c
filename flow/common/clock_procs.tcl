# Clock network helpers shared by the floorplan, scan and tree scripts

# Walk up a clock pin's tree through buffers and inverters to its clock port.
# With regions set, the walk stops at the first gate or leaf root and returns
# its name; else it passes gates through their clock pin.
proc clock_walk {net regions} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$regions && ([string match ICG* $master] || [string match clock_leaf_root_* [$inst getName]])} {
      return [$inst getName]
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# clock port behind a clock pin, through gates and buffers
proc clock_source {net} {
  return [clock_walk $net 0]
}

# region of a clock pin: the gate or leaf root above it, or its clock port
proc clock_region {net} {
  return [clock_walk $net 1]
}

# Nets of a clock's trunk, breadth first from its port: through buffers and
# inverters, ending at the gates, the leaf roots and the partitions' pins.
proc trunk_nets {block clock} {
  set nets {}
  set queue [list [[$block findBTerm $clock] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match clock_leaf_root_* [$inst getName]]
          || ![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# clock gates with the register (and inverter) that drives each enable
proc bank_members {gates} {
  set members $gates
  foreach inst $gates {
    set net [[$inst findITerm ENA] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
      set driver_term [$net getFirstOutput]
      if {$driver_term eq "NULL"} {
        break
      }
      set driver [$driver_term getInst]
      set driver_master [$driver getMaster]
      if {[lsearch -exact $members $driver] < 0} {
        lappend members $driver
      }
      if {[$driver_master isSequential] || ![regexp {^(INV|BUF)} [$driver_master getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $members
}

# A fence at half density and at least 4 um wide, of whole rows and sites,
# centred on (x, y) in DBU and kept inside the core.
proc clock_bank {name members center_x center_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row [lindex [$block getRows] 0]
  set row_height [[$row getSite] getHeight]
  set site_width [[$row getSite] getWidth]
  set rows [expr {max(4, 2 * int(ceil(sqrt($area / 0.5 / 3.0) / $row_height / 2.0)))}]
  set height [expr {$rows * $row_height}]
  set width [expr {int(ceil($area / 0.5 / $height / $site_width)) * $site_width}]

  # Taps stand in every row, so a small bank needs some width beside them.
  set width [expr {max($width, int(ceil(4.0 * $dbu / $site_width)) * $site_width)}]

  set core [$block getCoreArea]
  set core_x [$core xMin]
  set core_y [$core yMin]
  set x0 [expr {min(max($center_x - $width / 2, $core_x), [$core xMax] - $width)}]
  set y0 [expr {min(max($center_y - $height / 2, $core_y), [$core yMax] - $height)}]
  set x0 [expr {$core_x + (($x0 - $core_x) / $site_width) * $site_width}]
  set y0 [expr {$core_y + (($y0 - $core_y) / $row_height) * $row_height}]

  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 912 [format "%s: %d cells, %.2f x %.2f um at (%.2f, %.2f)" $name [llength $members] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
}
