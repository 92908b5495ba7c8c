# Metal-only ECO: spare cells connected into the routed level, the touched nets routed again

read_db $::env(METAL_ODB)
set block [ord::get_db_block]

# Cells keep master, place and orientation, so the layers below V1 stay as taped out.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set start [cell_states]
utl::info FLW 1101 "[dict size $start] cells, signals routed on layers\
 [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

# The change file names cells and nets as the DEF writes them, with escaped
# brackets; plain brackets are taken too.
proc find_named {kind name line} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  utl::error FLW 1102 "$::env(METAL_CHANGE) line $line: no [string tolower $kind] $name"
}

proc find_pin {text line} {
  set slash [string last / $text]
  if {$slash < 1} {
    utl::error FLW 1103 "$::env(METAL_CHANGE) line $line: $text is not INSTANCE/PIN"
  }
  set inst [find_named Inst [string range $text 0 [expr {$slash - 1}]] $line]
  set iterm [$inst findITerm [string range $text [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    utl::error FLW 1104 "$::env(METAL_CHANGE) line $line: [[$inst getMaster] getName] has no pin\
 [string range $text [expr {$slash + 1}] end]"
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    utl::error FLW 1105 "$::env(METAL_CHANGE) line $line: supply pin $text"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_spare {inst} {
  return [string match $::env(METAL_SPARES) [$inst getName]]
}

# Layer reserves as the pre_global_route hook sets them. The hook can't be
# sourced again: its trunk rule is in the database.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.20
if {[info exists ::env(GRT_GAP_LAYERS)]} {
  set_global_routing_layer_adjustment $::env(GRT_GAP_LAYERS) $::env(GRT_GAP_RESERVE)
}

# The global router follows every connection made from here on.
global_route -start_incremental

# Spare cells and tie nets are dont_touch, which also bars new connections:
# the marks are lifted for the edit and put back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held $net
  }
}

# the change
set touched [dict create]
set opened [dict create]
set edits 0
set number 0
set file [open $::env(METAL_CHANGE)]
while {[gets $file text] >= 0} {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $text {}]]
  if {[llength $words] == 0} {
    continue
  }
  lassign $words verb first second
  switch -- $verb {
    net {
      if {[llength $words] != 2} {
        utl::error FLW 1106 "$::env(METAL_CHANGE) line $number: net takes one name"
      }
      if {[$block findNet $first] ne "NULL"} {
        utl::error FLW 1107 "$::env(METAL_CHANGE) line $number: net $first is already in the design"
      }
      odb::dbNet_create $block $first
      dict set touched $first 1
    }
    connect {
      if {[llength $words] != 3} {
        utl::error FLW 1106 "$::env(METAL_CHANGE) line $number: connect takes INSTANCE/PIN and a net"
      }
      set iterm [find_pin $first $number]
      set inst [$iterm getInst]
      set net [find_named Net $second $number]
      if {[$net getSigType] in {POWER GROUND}} {
        utl::error FLW 1105 "$::env(METAL_CHANGE) line $number: supply net $second"
      }
      # Other cells may only move an input from one net to another.
      if {![is_spare $inst] && (![$iterm isInputSignal] || [$iterm getNet] eq "NULL")} {
        utl::error FLW 1108 "$::env(METAL_CHANGE) line $number: $first is not a spare cell's pin,\
 and only a connected input of another cell may move to another net"
      }
      if {[$iterm getNet] eq $net} {
        utl::error FLW 1109 "$::env(METAL_CHANGE) line $number: $first is already on $second"
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
      }
      $iterm connect $net
      dict set touched [$net getName] 1
      dict unset opened [pin_name $iterm]
      incr edits
    }
    disconnect {
      if {[llength $words] != 2} {
        utl::error FLW 1106 "$::env(METAL_CHANGE) line $number: disconnect takes INSTANCE/PIN"
      }
      set iterm [find_pin $first $number]
      if {![is_spare [$iterm getInst]]} {
        utl::error FLW 1108 "$::env(METAL_CHANGE) line $number: $first is not a spare cell's pin"
      }
      if {[$iterm getNet] eq "NULL"} {
        utl::error FLW 1110 "$::env(METAL_CHANGE) line $number: $first is not connected"
      }
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
      if {[$iterm isInputSignal]} {
        dict set opened [pin_name $iterm] 1
      }
      incr edits
    }
    default {
      utl::error FLW 1111 "$::env(METAL_CHANGE) line $number: $verb is not a metal-only change\
 (net, connect and disconnect are)"
    }
  }
}
close $file
if {$edits == 0} {
  utl::error FLW 1112 "$::env(METAL_CHANGE) changes no connection"
}
if {[dict size $opened] > 0} {
  utl::error FLW 1113 "inputs left open: [join [dict keys $opened]]; tie them to their cluster's tie net"
}
foreach object $held {
  $object setDoNotTouch 1
}

# Every touched net keeps one driver; one left without pins goes.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    utl::info FLW 1114 "net $name has no pins left and is removed"
  } elseif {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    utl::error FLW 1115 "net $name has $drivers drivers and $loads loads after the change"
  }
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  utl::info FLW 1116 "touched: $name ([$net getSigType], [llength [$net getITerms]] cell pins)"
}

# the touched nets routed again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -verbose

set report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $report -verbose 1
source $::env(FLOW_DIR)/common/reroute_violations.tcl
if {![file exists $report] || [file size $report] > 0} {
  utl::error FLW 1117 "violations left after detailed routing, see $report"
}

set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 1118 "no wires on [join $unrouted]"
}

# no cell added, removed, moved, turned or swapped
set final [cell_states]
if {[dict size $final] != [dict size $start]} {
  utl::error FLW 1119 "[dict size $start] cells at the start, [dict size $final] now"
}
dict for {name state} $start {
  if {![dict exists $final $name] || [dict get $final $name] ne $state} {
    utl::error FLW 1119 "cell $name changed: $state at the start"
  }
}

set file [open $::env(METAL_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
utl::info FLW 1120 "$edits pins changed, [dict size $touched] nets routed again, every cell as at the start"
write_db $::env(METAL_OUT)
