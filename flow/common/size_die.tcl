# Lane outline from the synthesized netlist, with every flop counted as its scan
# twin, or a fixed core size (CORE_SIZE, width and height in um) with the
# utilization that the netlist gives it

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# cell area, scan twins included
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} $name -> edge drive suffix]} {
    set twin [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
      incr flops
    }
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# core at the starting utilization and aspect ratio, on the row and site grid
set utilization $::env(START_UTILIZATION)
set aspect $::env(WIDTH_OVER_HEIGHT)
set site_width 0.054
set row_height 0.270
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {$cell_area / $utilization}]
  set core_height [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {ceil($core_height / $row_height / 2.0) * 2 * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}

# die margin of whole rows and sites
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set out [open $::env(DIE_MK) w]
puts $out [format "# %d cells, %d flops counted as scan flops, %.1f um2" \
  [llength [$block getInsts]] $flops $cell_area]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
puts [format "cells %d, area %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
