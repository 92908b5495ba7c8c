# Regional clock gates and their enable registers in one fenced bank at the core centre

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pattern $::env(CLOCK_GATE_PATTERN)

set members {}
set gates 0
foreach inst [$block getInsts] {
  if {![string match $pattern [$inst getName]]} {
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lappend members $inst
  incr gates

  # the enable register, through the inverter that a QN-only flop needs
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
    if {[$driver_master isSequential]} {
      break
    }
    if {![regexp {^(INV|BUF)} [$driver_master getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
if {$gates == 0} {
  utl::error FLW 911 "no clock gate matches $pattern"
}

# fence sized for half density, whole rows and sites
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

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set center_x [expr {($core_x + [$core xMax]) / 2}]
set center_y [expr {($core_y + [$core yMax]) / 2}]
set x0 [expr {$core_x + (($center_x - $width / 2 - $core_x) / $site_width) * $site_width}]
set y0 [expr {$core_y + (($center_y - $height / 2 - $core_y) / $row_height) * $row_height}]

set region [odb::dbRegion_create $block clock_gate_bank]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
set group [odb::dbGroup_create $region clock_gate_bank]
foreach inst $members {
  $group addInst $inst
}

utl::info FLW 912 [format "clock gate bank: %d gates, %d cells, %.2f x %.2f um at (%.2f, %.2f)" \
  $gates [llength $members] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
