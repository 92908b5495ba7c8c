# Scan chains by clock region and location, after the first global placement
#
# SCAN_CHAINS maps each clock port to its chain numbers, such as
# "lclk:0,1,2,3 rclk:4". Chain k runs from port scan_in[k] to scan_out[k].

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(FLOW_DIR)/common/clock_procs.tcl

# Split into equal counts along the longer side of the group's extent, then
# again in each half, until there is one group per chain.
proc split_groups {insts count} {
  if {$count <= 1} {
    return [list $insts]
  }
  set xs {}
  set ys {}
  set points {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $inst $x $y]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted {}
  foreach point [lsort -integer -index $index $points] {
    lappend sorted [lindex $point 0]
  }
  set first_count [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first_count / $count}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $first_count] \
    [split_groups [lrange $sorted $cut end] [expr {$count - $first_count}]]]
}

# Down the west half and back up the east half, in serpentine bands of eight
# rows, so that both ends of a chain lie at the north, where the scan ports are.
# Each point is {name x y}.
proc serpentine {points band} {
  set xs {}
  foreach point $points {
    lappend xs [lindex $point 1]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set halves [dict create west {} east {}]
  foreach point $points {
    lassign $point name x y
    dict lappend halves [expr {$x < $middle ? "west" : "east"}] [list $name $x [expr {$y / $band}]]
  }
  set order {}
  foreach half {west east} direction {-decreasing -increasing} {
    set bands [dict create]
    foreach item [dict get $halves $half] {
      dict lappend bands [lindex $item 2] [lrange $item 0 1]
    }
    set reverse [expr {$half eq "east"}]
    foreach key [lsort -integer $direction [dict keys $bands]] {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$reverse} {
        set row [lreverse $row]
      }
      foreach item $row {
        lappend order [lindex $item 0]
      }
      set reverse [expr {!$reverse}]
    }
  }
  return $order
}

# One clock region after the other, so that a chain crosses between regions
# as seldom as its share of the domain allows. The tree hook orders each
# region again once the clock arrivals are known.
proc region_order {insts band} {
  set regions [dict create]
  foreach inst $insts {
    dict lappend regions [clock_region [[$inst findITerm CLK] getNet]] $inst
  }
  set centers {}
  dict for {region members} $regions {
    set x 0
    set y 0
    foreach inst $members {
      lassign [center $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend centers [list $region [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach region [serpentine $centers $band] {
    set points {}
    foreach inst [dict get $regions $region] {
      lappend points [list $inst {*}[center $inst]]
    }
    lappend order {*}[serpentine $points $band]
  }
  return $order
}

# input port behind a net through buffers and inverters, with the inversions counted
proc buffered_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      utl::warn FLW 950 "[$net getName] is driven by [$inst getName] ($master)"
      break
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# every regional gate takes the scan enable as its test enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [buffered_source [[$inst findITerm SE] getNet]] port inversions
    if {$port ne $::env(SCAN_ENABLE_PORT) || $inversions % 2} {
      utl::error FLW 951 "clock gate [$inst getName] has no scan enable on SE"
    }
  }
}

# scan flops by clock port
set domains [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || ![[$inst getMaster] isSequential]} {
    continue
  }
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 952 "[$inst getName] is a [[$inst getMaster] getName]; chains take rising-edge flops only"
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source eq ""} {
    utl::error FLW 953 "no clock port found behind [$inst getName]"
  }
  dict lappend domains $source $inst
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set band [expr {8 * 270 * $dbu / 1000}]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"

set assigned 0
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock numbers
  set numbers [split $numbers ,]
  if {![dict exists $domains $clock]} {
    utl::error FLW 954 "no scan flop on clock $clock"
  }
  set groups [split_groups [dict get $domains $clock] [llength $numbers]]
  dict unset domains $clock

  foreach number $numbers group $groups {
    set order [region_order $group $band]

    # A synchronizer's first stage must not drive the scan output.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last != [llength $order] - 1} {
      set tail [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $tail]]
    }

    set scan_in [$block findNet "scan_in\[$number\]"]
    set scan_out_port [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out_port eq "NULL"} {
      utl::error FLW 955 "chain $number has no scan_in or scan_out port"
    }

    # links: scan input, then each flop's QN into the next one's SI
    set previous $scan_in
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
        $qn connect $previous
      }
    }

    # The output port was tied low; a buffer beside the last flop drives it now.
    set scan_out [$scan_out_port getNet]
    foreach iterm [$scan_out getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        set used 0
        foreach other [$tie getITerms] {
          if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set tail [lindex $order end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    lassign [center $tail] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }

    puts $report "$number $clock [llength $order] [[lindex $order 0] getName] [$tail getName]"
    incr assigned [llength $order]
  }
}
close $report

if {[dict size $domains] > 0} {
  utl::error FLW 956 "scan flops on clocks without chains: [dict keys $domains]"
}
utl::info FLW 957 "scan chains: $assigned flops in [llength [join [lmap entry $::env(SCAN_CHAINS) {split [lindex [split $entry :] 1] ,}]]] chains"
utl::info FLW 958 [exec cat $::env(RESULTS_DIR)/scan_chains.txt]
