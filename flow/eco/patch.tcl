# ECO netlist patch on the routed top, its new cells placed beside their cones

source $::env(FLOW_DIR)/eco/load.tcl

# The layout tool's Tcl starts with an empty auto_path, so tcllib's folder is
# given by the make include.
lappend auto_path $::env(ECO_TCLLIB)
package require json

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file

# Entries other than the edits describe the patch and change nothing.
set edits {remove add new_nets rewire removed_nets}
set notes {generated_by names old new changed_registers changed_points substitutions summary}
foreach key [dict keys $patch] {
  if {$key ni [concat $edits $notes]} {
    utl::error FLW 1001 "$::env(ECO_PATCH): unknown entry $key"
  }
}
foreach key $edits {
  if {![dict exists $patch $key]} {
    dict set patch $key {}
  }
}

# The patch names cells and nets as the DEF writes them, with escaped
# brackets; plain brackets are taken too.
proc find_named {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  utl::error FLW 1002 "$::env(ECO_PATCH) names [string tolower $kind] $name, which the design lacks"
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
    return NULL
  }
  return $net
}

# start places and masters
estimate_parasitics -placement
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
foreach corner {slow fast} {
  utl::info FLW 1003 [format "start, %s corner, placement estimates: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Every net that loses or gains a pin is routed again.
set touched [dict create]

# removed cells
foreach name [dict get $patch remove] {
  set inst [find_named Inst $name]
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}

# new nets and cells
foreach name [dict get $patch new_nets] {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1004 "new net $name is already in the design"
  }
  odb::dbNet_create $block $name
}

set added {}
foreach cell [dict get $patch add] {
  foreach key [dict keys $cell] {
    if {$key ni {name master pins copy_of}} {
      utl::error FLW 1017 "$::env(ECO_PATCH): new cell entry with unknown field $key"
    }
  }
  set name [dict get $cell name]
  set master [[ord::get_db] findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    utl::error FLW 1005 "new cell $name: no master [dict get $cell master]"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 1006 "new cell $name is already in the design"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 1007 "new cell $name: [dict get $cell master] has no pin $pin"
    }
    set net [find_named Net $net_name]
    $iterm connect $net
    dict set touched [$net getName] 1
  }
  lappend added $inst
}

# pins moved to other nets
foreach entry [dict get $patch rewire] {
  set inst [find_named Inst [dict get $entry inst]]
  set iterm [$inst findITerm [dict get $entry pin]]
  if {$iterm eq "NULL"} {
    utl::error FLW 1008 "rewire: [$inst getName] has no pin [dict get $entry pin]"
  }
  set net [find_named Net [dict get $entry net]]
  if {[$iterm getNet] ne "NULL"} {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}
global_connect

# nets that the patch removes, and any other that it left without pins
set removed_nets {}
foreach name [dict get $patch removed_nets] {
  set net [find_named Net $name]
  lappend removed_nets [$net getName]
  dict set touched [$net getName] 1
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    utl::info FLW 1009 "net $name has no pins left and is removed"
  }
}
foreach name $removed_nets {
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 1018 "net $name, which the patch removes, still has pins"
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    utl::error FLW 1010 "net $name has $drivers drivers after the patch"
  }
}
utl::info FLW 1011 "patch: [llength [dict get $patch remove]] cells removed, [llength $added] added,\
 [llength [dict get $patch rewire]] pins rewired, [dict size $touched] nets touched"

# Each new cell goes to the centre of the pins that it connects, each net
# counted once, and to the engine's fence when most of its neighbors are
# there. Cells whose nets reach only other new cells wait for those.
set engine [$block findGroup $::env(ECO_REGION)]
set pending $added
while {[llength $pending] > 0} {
  set waiting {}
  foreach inst $pending {
    set centres {}
    set fenced 0
    set neighbors 0
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL"} {
        continue
      }
      set points {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst || ![$owner isPlaced]} {
          continue
        }
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
        }
        incr neighbors
        if {[$owner getGroup] ne "NULL" && [[$owner getGroup] getName] eq $::env(ECO_REGION)} {
          incr fenced
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend points [list $x $y]
        }
      }
      if {[llength $points] > 0} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        lappend centres [list $x $y]
      }
    }
    if {[llength $centres] == 0} {
      lappend waiting $inst
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 0}]] / [llength $centres]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $centres {lindex $point 1}]] / [llength $centres]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$engine ne "NULL" && 2 * $fenced > $neighbors} {
      $engine addInst $inst
    }
  }
  if {[llength $waiting] == [llength $pending]} {
    utl::error FLW 1012 "new cells with no placed neighbor: [join [lmap inst $waiting {$inst getName}]]"
  }
  set pending $waiting
}

# New cells are legalized with every cell of the start locked, and the start
# cells are then checked for place and master.
proc legalize_new {start} {
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]
        && [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $start $name]} {
      utl::error FLW 1013 "$name changed while the new cells were placed"
    }
  }
}

set targets [dict create]
foreach inst $added {
  dict set targets [$inst getName] [$inst getLocation]
}
legalize_new $start
check_placement -verbose
dict for {name target} $targets {
  lassign $target x0 y0
  lassign [[$block findInst $name] getLocation] x y
  utl::info FLW 1014 [format "%s at (%.3f, %.3f), %.3f um from its pins' centre" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double(abs($x - $x0) + abs($y - $y0)) / $dbu}]]
}

# Repair may size and buffer the new cells and the touched nets, and
# nothing else, so every other cell and net is held for it. Cells that the
# flow set dont_touch (the tree's leaf roots) keep their mark afterwards:
# cleared, global_connect made their supply pins special connections.
set_dont_use $::env(ECO_DONT_USE)
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold -hold_margin $::env(ECO_HOLD_MARGIN)
legalize_new $start

foreach object $held {
  $object setDoNotTouch 0
}
global_connect
check_placement -verbose

# nets to route again: those of new cells and those that lost a pin
set nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name 1
  }
}
set file [open $::env(ECO_NETS) w]
puts $file [join [lsort [dict keys $nets]] \n]
close $file

estimate_parasitics -placement
foreach corner {slow fast} {
  utl::info FLW 1015 [format "patched, %s corner, placement estimates: setup %.1f ps, hold %.1f ps" $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
utl::info FLW 1016 "[expr {[llength [$block getInsts]] - [dict size $start] + [llength [dict get $patch remove]]}] cells added,\
 [dict size $nets] nets to route"
write_db $::env(ECO_OUT)
