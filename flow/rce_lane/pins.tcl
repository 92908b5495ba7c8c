# Lane pins: west data in, east data out and memory, north ring and scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {double([$die dy]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set west  [port_names {in_sample* in_valid lclk lrst_n}]
set north [port_names {ring_* rclk rrst_n scan_*}]
set east_memory [port_names {mem_*}]
set east_data [port_names {out_* tent_* cap_* coef_* fill_clear}]

# every port on exactly one side
set sided [concat $west $north $east_memory $east_data]
set missing {}
foreach port [get_ports *] {
  if {[lsearch -exact $sided [get_name $port]] < 0} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 921 "ports without a side: $missing"
}

# The memory read data sits in the upper part of the east edge, beside the
# SRAM row of the band at the top.
set split [expr {round($height * 0.42)}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $east_memory -region right:$split-[expr {int($height) - 1}]
set_io_pin_constraint -pin_names $east_data -region right:1-$split

place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V) -corner_avoidance 1.0
