# Clock arrivals of the flat hierarchy at one corner, at every tree cell and sink
#
# Only one corner is loaded per session, because with several loaded the
# clock latencies of the corners get mixed.

foreach lib $::env(TRUNK_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(TRUNK_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TRUNK_TOP)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(TRUNK_SDC)
set_propagated_clock [all_clocks]

foreach spef $::env(TRUNK_SPEFS) {
  if {[regexp {^([^=]+)=(.+)$} $spef -> path file]} {
    read_spef -path $path $file
  } else {
    read_spef $spef
  }
}

proc number {value} {
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e20} {
    return nan
  }
  return [format %.2f $value]
}

proc arrivals {pin_name} {
  set pin [get_pins $pin_name]
  return [list [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_min_rise]]]
}

set out [open $::env(TRUNK_OUT) w]
puts $out "clock\tkind\tname\tcell\tpin\tregion\tlate\tearly"
set block [ord::get_db_block]

# From each port down to the sinks. A gate or a leaf root opens a region,
# and every sink below it belongs to that region; the trunk lies above.
foreach clock $::env(TRUNK_CLOCKS) {
  set queue [list [list [[$block findBTerm $clock] getNet] -]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net region
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set name [$inst getName]
      set pin_name "$name/[[$iterm getMTerm] getName]"
      set next {}
      set below $region
      if {[string match ICG* $cell]} {
        set kind gate
        set below $name
        set next [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {(^|/)clock_leaf_root_[^/]+$} $name]} {
        set kind leaf_root
        set below $name
        set next [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set kind [expr {$region eq "-" ? "trunk_buffer" : "region_buffer"}]
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match fakeregfile* $cell]} {
        set kind macro
      } elseif {[$master isSequential]} {
        set kind register
      } else {
        set kind other
      }
      puts $out [join [list $clock $kind [string map {\\ {}} $name] $cell [string map {\\ {}} $pin_name] \
        [string map {\\ {}} $below] {*}[arrivals $pin_name]] \t]
      if {$next ne "" && $next ne "NULL"} {
        lappend queue [list $next $below]
      }
    }
  }
}
close $out
puts "wrote $::env(TRUNK_OUT)"
