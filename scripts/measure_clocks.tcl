# Clock arrivals at every sink and regional gate, with the gates' enable slacks
#
# One level from its database (MEASURE_ODB), or the whole hierarchy from the
# final netlists (MEASURE_NETLISTS, MEASURE_TOP) with each partition's SPEF by
# -path (MEASURE_SPEFS as PATH=FILE, the top's as a bare FILE).

foreach lib $::env(MEASURE_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(MEASURE_ODB)] && $::env(MEASURE_ODB) ne ""} {
  read_db $::env(MEASURE_ODB)
} else {
  foreach netlist $::env(MEASURE_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(MEASURE_TOP)
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(MEASURE_SDC)
set_propagated_clock [all_clocks]

foreach spef $::env(MEASURE_SPEFS) {
  if {[regexp {^([^=]+)=(.+)$} $spef -> path file]} {
    read_spef -path $path $file
  } else {
    read_spef $spef
  }
}

# region of a sink: the clock gate at the root of its leaf tree, else ungated
proc sink_region {pin} {
  set net [get_nets -quiet -of_objects $pin]
  for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$drivers eq ""} {
      return ungated
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return ungated
    }
    set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  }
  return ungated
}

# partition of a pin: the hierarchy path of its lane, or the design's own name
proc partition {name} {
  if {[regexp {^(u_lane\d+)/} $name -> lane]} {
    return $lane
  }
  return [current_design]
}

proc number {value} {
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e20} {
    return nan
  }
  return [format %.2f $value]
}

file mkdir $::env(MEASURE_OUT)
set sinks [open $::env(MEASURE_OUT)/sinks.tsv w]
puts $sinks "clock\tpartition\tregion\tkind\tpin\tlate\tearly"
set gates [open $::env(MEASURE_OUT)/gates.tsv w]
puts $gates "clock\tpartition\tgate\tclock_late\tclock_early\tenable_setup\tenable_hold"

# the macros' clock pins count as sinks of the tree too
set macro_pins {}
if {[info exists ::env(MEASURE_MACRO_PINS)]} {
  set macro_pins [get_pins -quiet -hierarchical $::env(MEASURE_MACRO_PINS)]
}

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [concat [get_pins [all_registers -clock $clock -clock_pins]] $macro_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      continue
    }
    set clocks {}
    foreach pin_clock [get_property $pin clocks] {
      lappend clocks [get_name $pin_clock]
    }
    if {[lsearch -exact $clocks $clock_name] < 0} {
      continue
    }
    set name [get_full_name $pin]
    set kind [expr {[string match fakeregfile* $master] ? "macro" : "register"}]
    puts $sinks [join [list $clock_name [partition $name] [sink_region $pin] $kind $name \
      [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]]] \t]
  }
}

foreach pin [get_pins -quiet -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match ICG* [get_property $cell ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set enable [get_pins -of_objects $cell -filter "lib_pin_name==ENA"]
  set name [get_full_name $cell]
  puts $gates [join [list [get_name [lindex $clocks 0]] [partition $name] $name \
    [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]] \
    [number [get_property $enable slack_max]] [number [get_property $enable slack_min]]] \t]
}
close $sinks
close $gates

report_checks -path_delay max -group_path_count 1 -digits 1 > $::env(MEASURE_OUT)/worst_setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 > $::env(MEASURE_OUT)/worst_hold.rpt
puts "wrote $::env(MEASURE_OUT)/sinks.tsv and gates.tsv"
