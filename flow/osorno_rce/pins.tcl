# Top pins: each lane's ports in its own band, west and east; ring, clocks and scan north

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ports of the top whose names are not in the list
proc ports_outside {names} {
  set outside {}
  foreach port [get_ports *] {
    if {[lsearch -exact $names [get_name $port]] < 0} {
      lappend outside [get_name $port]
    }
  }
  return $outside
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports -quiet $patterns] {
    lappend names [get_name $port]
  }
  return $names
}

set sided {}
foreach inst [$block getInsts] {
  if {![regexp {u_lane(\d+)$} [$inst getName] -> index]
      || [[$inst getMaster] getName] ne "rce_lane"} {
    continue
  }
  set box [$inst getBBox]
  set low [expr {int(ceil(double([$box yMin]) / $dbu))}]
  set high [expr {int(floor(double([$box yMax]) / $dbu))}]

  # East pins stay below the band's SRAM row, so that their wires run in the
  # strip beside it and leave M6 over the SRAMs to the read buses.
  set sram_bottom [$box yMax]
  foreach sram [$block getInsts] {
    if {[string match fakeregfile* [[$sram getMaster] getName]]} {
      set sram_box [$sram getBBox]
      set middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
      if {$middle > [$box yMin] && $middle < [$box yMax]} {
        set sram_bottom [expr {min($sram_bottom, [$sram_box yMin])}]
      }
    }
  }
  set east_high [expr {int(floor(double($sram_bottom) / $dbu)) - 2}]

  set west [port_names [list in${index}_* lclk${index} lrst${index}_n]]
  set east [port_names [list out${index}_* tent${index}_* final${index}_*]]
  set_io_pin_constraint -pin_names $west -region left:$low-$high
  set_io_pin_constraint -pin_names $east -region right:$low-$east_high
  lappend sided {*}$west {*}$east
}
set north [port_names {ring_* aclk rclk arst_n rrst_n scan_*}]
set_io_pin_constraint -pin_names $north -region top:*
lappend sided {*}$north

set missing [ports_outside $sided]
if {[llength $missing] > 0} {
  utl::error FLW 941 "ports without a side: $missing"
}

# A speed grade is a drop-in for the release it follows, so the pins are put
# back where that release has them. place_pins alone would move them with
# every change of the netlist.
if {[info exists ::env(TOP_PIN_TABLE)] && $::env(TOP_PIN_TABLE) ne ""} {
  set tech [[ord::get_db] getTech]
  set table [open $::env(TOP_PIN_TABLE)]
  set placed {}
  while {[gets $table line] >= 0} {
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
      continue
    }
    lassign [split $line \t] name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 942 "$name of the pin table is no port of the top"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus FIRM
    lappend placed $name
  }
  close $table
  set unplaced [ports_outside $placed]
  if {[llength $unplaced] > 0} {
    utl::error FLW 943 "ports missing from the pin table: $unplaced"
  }
  utl::info FLW 944 "[llength $placed] pins placed from [file tail $::env(TOP_PIN_TABLE)]"
} else {
  place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V) -corner_avoidance 2.0
}
