# Top outline from its macros: lane bands north to south, the SRAM column east, the engine strip north

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

set db [ord::get_db]
set lane [$db findMaster rce_lane]
set sram [$db findMaster fakeregfile_128x64]
if {$lane eq "NULL" || $sram eq "NULL"} {
  error "rce_lane or fakeregfile_128x64 has no LEF"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

source $::env(FLOW_DIR)/osorno_rce/plan.tcl

set lane_width [um [$lane getWidth]]
set lane_height [um [$lane getHeight]]
set sram_width [um [$sram getWidth]]

set core_width [expr {$west_gap + $lane_width + $column_gap + 4 * $sram_width + 2 * $pair_gap + $sram_channel + $east_gap}]
set core_height [expr {$north_strip + 4 * ($lane_height + $lane_channel)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set out [open $::env(DIE_MK) w]
puts $out [format "# lane %.3f x %.3f um, SRAM width %.2f um" $lane_width $lane_height $sram_width]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts $out [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
close $out
puts [format "die %.3f x %.3f um, height over width %.2f" $die_width $die_height \
  [expr {$die_height / $die_width}]]
