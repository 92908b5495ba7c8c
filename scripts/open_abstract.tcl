# A level's hand-off LEF and Liberty at one corner in a fresh session, as a
# block placed once in a parent; exits 1 on any finding

set level $::env(OPEN_LEVEL)
foreach lef $::env(OPEN_LEFS) {
  read_lef $lef
}
read_liberty $::env(OPEN_LIB)

set findings {}

# LEF pins against Liberty pins, bit by bit
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  puts "no LEF macro $level"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set lib_pins {}
foreach pin [get_lib_pins $level/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
foreach name [dict keys $lef_pins] {
  if {![dict exists $lib_pins $name]} {
    lappend findings "LEF pin $name not in the Liberty"
  } elseif {[dict get $lib_pins $name] ne [dict get $lef_pins $name]} {
    lappend findings "$name is [dict get $lef_pins $name] in the LEF, [dict get $lib_pins $name] in the Liberty"
  }
}
foreach name [dict keys $lib_pins] {
  if {![dict exists $lef_pins $name]} {
    lappend findings "Liberty pin $name not in the LEF"
  }
}

# a parent with the block's pins as its ports
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    if {[dict exists $buses $base]} {
      lassign [dict get $buses $base] low high
      dict set buses $base [list [expr {min($low, $bit)}] [expr {max($high, $bit)}] $direction]
    } else {
      dict set buses $base [list $bit $bit $direction]
    }
  } else {
    dict set buses $name [list {} {} $direction]
  }
}
set wrapper $::env(OPEN_OUT).v
set out [open $wrapper w]
puts $out "module ${level}_parent ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base range} $buses {
  lassign $range low high direction
  set width [expr {$low eq "" ? "" : "\[$high:$low\] "}]
  puts $out "  $direction $width$base;"
  lappend connections ".$base\($base\)"
}
puts $out "  $level u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design ${level}_parent

# one clock on each clock pin, and every other port timed against the first
set clock_pins [get_lib_pins -quiet -filter is_clock==1 $level/*]
if {[llength $clock_pins] == 0} {
  lappend findings "no clock pin in the Liberty"
}
foreach pin $clock_pins {
  create_clock -name [get_name $pin] -period 1000 [get_ports [get_name $pin]]
}
set first [lindex [all_clocks] 0]
set clock_names {}
foreach pin $clock_pins {
  lappend clock_names [get_name $pin]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_names} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock $first $data_inputs
set_output_delay 0 -clock $first [all_outputs]

set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
foreach {kind slack} [list setup $setup hold $hold] {
  if {abs($slack) > 1e-6} {
    lappend findings "no $kind check through the Liberty arcs"
  }
}
set summary [open $::env(OPEN_OUT).txt w]
puts $summary [format "%s abstract %s: %d LEF pins, %d Liberty pins, %d clock pins, %s" \
  $level $::env(OPEN_CORNER) [dict size $lef_pins] [dict size $lib_pins] [llength $clock_pins] \
  [expr {[llength $findings] ? "FAIL ([join [lrange $findings 0 4] {; }])" : "pass"}]]
close $summary
puts [exec cat $::env(OPEN_OUT).txt]
exit [expr {[llength $findings] > 0}]
