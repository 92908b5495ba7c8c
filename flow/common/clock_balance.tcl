# Regions behind one bank balanced by delay at their roots
#
# The tree is built with -no_insertion_delay, so the trunk reaches every gate,
# leaf root and partition clock pin of a clock at about the same time. Each
# region (a gate's tree, the leaf root's tree, or a partition with the
# insertion of its timing view) then gets buffers at its root until its mean
# arrival is within CLOCK_BALANCE_STEP of the latest region's.
#
# A partition's own gates sit some way down its tree, so at a level with
# partitions the delay of a gate's region goes ahead of the gate until the gate
# is as late as the partitions' gates, and after it for the rest.
#
# The partition's measured tables (CLOCK_PARTITION_GATES and _SINKS) time its
# clock port from a weak driving cell, which put its gates 78.5 ps after the
# pin where 56 ps were seen in place. The gates' distance from the partition's
# latest sink held in both, so the gates are taken that far ahead of the
# insertion of its view. CLOCK_PARTITION_GATE_SHIFT puts the level's own gates
# of a clock that much later, for what routing is known to take off their trunk.

source $::env(FLOW_DIR)/common/clock_procs.tcl

# registers and macro clock pins below a net, through the tree's buffers
proc region_sinks {root} {
  set sinks {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK" || ([$master isSequential] && ![string match ICG* [$master getName]])} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
        set out [$inst findITerm Y]
        if {[$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# insertion of a partition's clock pin: the middle of its view's
# max_clock_tree_path table, which already carries the late derate
proc view_insertion {lib_file pin_name} {
  set text [read [open $lib_file]]
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin_name)" $text]
  }
  set text [string range $text $start end]
  if {![regexp {max_clock_tree_path;?[^v]*values\("([^"]+)"\)} $text -> values]} {
    utl::error FLW 971 "no max_clock_tree_path for $pin_name in $lib_file"
  }
  set values [split $values ,]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc sink_arrival {iterm} {
  set inst [$iterm getInst]
  set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  if {[dict exists $::clock_view_insertion $key]} {
    set arrival [expr {$arrival + [dict get $::clock_view_insertion $key]}]
  }
  return $arrival
}

# a buffer between a region's root and all it drives
proc delay_region {kind root step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
  set name clock_delay_$step
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  if {$kind eq "net"} {
    foreach iterm [$root getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] connect $root
    set anchor [[$root getFirstOutput] getInst]
  } else {
    set input [$root getNet]
    $root disconnect
    $root connect $net
    [$buffer findITerm A] connect $input
    set anchor [$root getInst]
    if {[[$anchor getMaster] getType] eq "BLOCK"} {
      lassign [$root getAvgXY] found x y
    }
  }
  [$buffer findITerm Y] connect $net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  if {![info exists x]} {
    lassign [center $anchor] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# mean or latest arrival inside a partition for each of its clock pins, from
# one column of its measured gate or sink table
proc partition_arrivals {table column how} {
  set file [open $table]
  gets $file header
  set columns [split $header \t]
  set clock_column [lsearch $columns clock]
  set late_column [lsearch $columns $column]
  set totals [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    dict lappend totals [lindex $fields $clock_column] [lindex $fields $late_column]
  }
  close $file
  set result [dict create]
  dict for {clock arrivals} $totals {
    if {$how eq "mean"} {
      dict set result $clock [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    } else {
      dict set result $clock [tcl::mathfunc::max {*}$arrivals]
    }
  }
  return $result
}

set block [ord::get_db_block]
set ::clock_view_insertion [dict create]
if {[info exists ::env(CLOCK_VIEWS)]} {
  foreach entry $::env(CLOCK_VIEWS) {
    lassign [split $entry =] master lib_file
    foreach pin $::env(CLOCK_VIEW_PINS) {
      dict set ::clock_view_insertion $master/$pin [view_insertion $lib_file $pin]
      utl::info FLW 972 [format "%s/%s: %.1f ps of insertion from its view" $master $pin \
        [dict get $::clock_view_insertion $master/$pin]]
    }
  }
}

# partition gates after the pin: the view's insertion less the gates' distance
# from the latest sink in the partition's own tables
set partition_gates [dict create]
if {[info exists ::env(CLOCK_PARTITION_GATES)]} {
  set gate_means [partition_arrivals $::env(CLOCK_PARTITION_GATES) clock_late mean]
  set latest [partition_arrivals $::env(CLOCK_PARTITION_SINKS) late max]
  foreach key [dict keys $::clock_view_insertion] {
    set pin [lindex [split $key /] end]
    if {![dict exists $gate_means $pin] || ![dict exists $latest $pin]} {
      continue
    }
    dict set partition_gates $pin [expr {[dict get $::clock_view_insertion $key] - [dict get $latest $pin] \
      + [dict get $gate_means $pin]}]
    utl::info FLW 975 [format "partition gates on %s: %.1f ps after its pin (%.1f ps in its own table)" \
      $pin [dict get $partition_gates $pin] [dict get $gate_means $pin]]
  }
}

# regions of each clock: the gates, the leaf root and partition clock pins on its trunk
set regions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [string match clock_leaf_root_* [$inst getName]]} {
    set pin [expr {[string match ICG* [$master getName]] ? "CLK" : "A"}]
    set clock [clock_source [[$inst findITerm $pin] getNet]]
    set out [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
    dict lappend regions $clock [list net [[$inst findITerm $out] getNet] [$inst getName]]
  } else {
    foreach iterm [$inst getITerms] {
      set key "[$master getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getNet] ne "NULL" && [dict exists $::clock_view_insertion $key]} {
        dict lappend regions [clock_source [$iterm getNet]] [list pin $iterm [$inst getName]]
      }
    }
  }
}

set step 0
set targets [dict create]
set gate_starts [dict create]
set tolerance $::env(CLOCK_BALANCE_STEP)
set gate_shifts [dict create]
if {[info exists ::env(CLOCK_PARTITION_GATE_SHIFT)]} {
  foreach entry $::env(CLOCK_PARTITION_GATE_SHIFT) {
    lassign [split $entry =] shift_clock shift
    dict set gate_shifts $shift_clock $shift
  }
}
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set inserted 0
  dict for {clock clock_regions} $regions {
    set means {}
    foreach region $clock_regions {
      lassign $region kind root name
      set sinks [expr {$kind eq "net" ? [region_sinks $root] : [list $root]}]
      set total 0.0
      foreach sink $sinks {
        set total [expr {$total + [sink_arrival $sink]}]
      }
      lappend means [expr {[llength $sinks] ? $total / [llength $sinks] : 0.0}]
    }
    # The target stays that of the first round, so that an overshoot is not chased.
    if {![dict exists $targets $clock]} {
      dict set targets $clock [tcl::mathfunc::max {*}$means]
    }
    set target [dict get $targets $clock]

    # where the partitions' gates on this clock stand
    set gate_arrivals {}
    foreach region $clock_regions {
      lassign $region kind root name pin_name
      if {$kind eq "pin"} {
        set pin_name [[$root getMTerm] getName]
      }
      if {$pin_name ne "" && [dict exists $partition_gates $pin_name]} {
        lappend gate_arrivals [expr {[get_property [get_pins $name/$pin_name] arrival_max_rise] \
          + [dict get $partition_gates $pin_name]}]
      }
    }
    if {[llength $gate_arrivals] > 0} {
      set gate_shift [expr {[dict exists $gate_shifts $clock] ? [dict get $gate_shifts $clock] : 0}]
      set gate_target [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals] + $gate_shift}]
    }

    set updated {}
    foreach region $clock_regions mean $means {
      lassign $region kind root name
      set gate [$block findInst $name]
      set ahead 0
      set region_target $target
      if {[llength $gate_arrivals] > 0 && $gate ne "NULL" && [string match ICG* [[$gate getMaster] getName]]} {
        set gate_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        if {![dict exists $gate_starts $name]} {
          dict set gate_starts $name $gate_arrival
        }
        set lead [expr {$gate_target - $gate_arrival}]
        set region_target [expr {$target + $gate_arrival - [dict get $gate_starts $name]}]
        set late [expr {$region_target - $mean > $tolerance}]
        set ahead [expr {$lead > 2 * $tolerance || ($late && $lead > $tolerance)}]
        if {$round == 0} {
          utl::info FLW 977 [format "%s: gate at %.1f ps, %.1f ps ahead of the partitions' gates, region mean %.1f ps against %.1f ps" \
            $name $gate_arrival $lead $mean $region_target]
        }
      }

      # The gate spread is held across the levels. A gate more than two steps
      # ahead of the partitions' gates gets a delay ahead of it even while its
      # region is on time. A delay buffer adds about twice the step, so a gate
      # whose region takes a delay anyway takes it ahead of the gate once the
      # gate leads by more than one step: placed after the gate, that delay
      # left lane 0's memory gate 24 ps ahead of the lane's gates once routed.
      # The region behind the gate aims later by what the gate took, so that it
      # keeps its own delays after the gate, where the SRAMs take their lead.
      if {$ahead} {
        utl::info FLW 976 [format "%s: gate at %.1f ps, partitions' gates at %.1f ps, delay ahead of it" \
          $name $gate_arrival $gate_target]
        delay_region pin [$gate findITerm CLK] [incr step]
        incr inserted
      } elseif {$region_target - $mean > $tolerance} {
        # A partition's pin keeps its name in the region, so that its gates
        # still count in later rounds with the delay now ahead of the pin.
        set pin_name [expr {$kind eq "pin" ? [[$root getMTerm] getName] : [lindex $region 3]}]
        set root [delay_region $kind $root [incr step]]
        set region [list net $root $name $pin_name]
        incr inserted
      }
      lappend updated $region
    }
    dict set regions $clock $updated
    if {$round == 0 || $inserted == 0} {
      utl::info FLW 973 [format "%s: %d regions, mean arrivals %.1f to %.1f ps before round %d" \
        $clock [llength $means] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $round]
    }
  }
  if {$inserted == 0} {
    break
  }
}
utl::info FLW 974 "$step delay buffers at region roots"

# Trimming
#
# A delay buffer moves its region by about two steps, so the lanes' clock pins
# of one clock came out up to 19 ps apart, and with the top's gates the rclk
# gate spread was 24 to 26 ps against a 20 ps target. On a clock that reaches
# several partitions, each partition pin is brought level with the latest one
# by the size of the delay buffer just ahead of it (CLOCK_TRIM_BUFFERS, about
# 3 to 17 ps slower than CLOCK_DELAY_BUFFER at SS). Each top gate of a clock
# with partitions is then brought level with the partitions' gates plus its
# clock's shift in the same way, after one more delay buffer ahead of it where
# it leads by more than a step, before trimming or after it.

# the delay buffer that drives this pin alone, if the balance put one there
proc trim_buffer {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_delay_* [[$driver getInst] getName]]} {
    return NULL
  }
  return [$driver getInst]
}

# the size of the buffer that brings the pin nearest to the target
proc trim_to {buffer pin target} {
  set masters [list [[$buffer getMaster] getName] {*}$::env(CLOCK_TRIM_BUFFERS)]
  set best {}
  foreach master $masters {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set miss [expr {abs($target - [get_property [get_pins $pin] arrival_max_rise])}]
    if {$best eq "" || $miss < [lindex $best 1]} {
      set best [list $master $miss]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  return [lindex $best 0]
}

if {[info exists ::env(CLOCK_TRIM_BUFFERS)] && [dict size $partition_gates] > 0} {
  estimate_parasitics -placement
  dict for {clock clock_regions} $regions {
    set pins {}
    set gates {}
    foreach region $clock_regions {
      lassign $region kind root name pin_name
      set inst [$block findInst $name]
      if {$kind eq "pin"} {
        set pin_name [[$root getMTerm] getName]
      }
      if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK" && [dict exists $partition_gates $pin_name]} {
        lappend pins [list $inst $pin_name]
      } elseif {$inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
    if {[llength $pins] == 0} {
      continue
    }

    # partition pins level with the latest
    if {[llength $pins] > 1} {
      set latest [tcl::mathfunc::max {*}[lmap entry $pins {
        get_property [get_pins [[lindex $entry 0] getName]/[lindex $entry 1]] arrival_max_rise}]]
      foreach entry $pins {
        lassign $entry inst pin_name
        set pin [$inst getName]/$pin_name
        set buffer [trim_buffer [$inst findITerm $pin_name]]
        if {$buffer eq "NULL"} {
          continue
        }
        set before [get_property [get_pins $pin] arrival_max_rise]
        set master [trim_to $buffer $pin $latest]
        utl::info FLW 982 [format "%s: %.1f ps, %.1f ps with %s ahead, against the latest partition pin at %.1f ps" \
          $pin $before [get_property [get_pins $pin] arrival_max_rise] $master $latest]
      }
    }

    # the top's gates level with the partitions' gates
    set shift [expr {[dict exists $gate_shifts $clock] ? [dict get $gate_shifts $clock] : 0}]
    set arrivals [lmap entry $pins {expr {[get_property [get_pins [[lindex $entry 0] getName]/[lindex $entry 1]] \
      arrival_max_rise] + [dict get $partition_gates [lindex $entry 1]]}}]
    set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $shift}]
    foreach gate $gates {
      set pin [$gate getName]/CLK
      set before [get_property [get_pins $pin] arrival_max_rise]
      set buffer [trim_buffer [$gate findITerm CLK]]
      if {$buffer eq "NULL" && $target - $before > $tolerance} {
        delay_region pin [$gate findITerm CLK] [incr step]
        set buffer [trim_buffer [$gate findITerm CLK]]
      }
      if {$buffer eq "NULL"} {
        continue
      }
      set master [trim_to $buffer $pin $target]

      # A gate that the slowest size leaves more than a step early gets one
      # more delay buffer, trimmed in the same way.
      if {$target - [get_property [get_pins $pin] arrival_max_rise] > $tolerance} {
        delay_region pin [$gate findITerm CLK] [incr step]
        set master "$master and [trim_to [trim_buffer [$gate findITerm CLK]] $pin $target]"
      }
      utl::info FLW 983 [format "%s: %.1f ps, %.1f ps with %s ahead, against the partitions' gates at %.1f ps" \
        $pin $before [get_property [get_pins $pin] arrival_max_rise] $master $target]
    }
  }
  utl::info FLW 984 "$step delay buffers at region roots after trimming"
}
