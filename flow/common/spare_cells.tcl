# Spare cells for metal-only changes, in clusters spread over the rows
#
# A cluster holds one set of SPARE_CELLS and tie cells that hold every spare
# input low. The flops' clock pins hang on the clock net of the registers
# around them, so that sign-off times them and the tree balances them. The
# sites are chosen so that every row point lies within SPARE_PITCH
# (Manhattan) of one. Each cluster keeps the unit that owns most registers
# around it and that unit's clock as properties, for the spare table.

source $::env(FLOW_DIR)/common/clock_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set step [expr {round($::env(SPARE_SAMPLE_STEP) * $dbu)}]

# row points outside the macros and the fenced clock gate banks
set ::spare_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend ::spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend ::spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc in_macro {x y} {
  foreach box $::spare_macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set points {}
set row_index 0
foreach row [$block getRows] {
  if {[incr row_index] % $::env(SPARE_SAMPLE_ROWS) != 0} {
    continue
  }
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {![in_macro $x $y]} {
      lappend points [list $x $y]
    }
  }
}
# Open row areas are covered best by a checkerboard lattice of sites, so
# every lattice point that falls on a row point starts as a site. The first
# row point still uncovered, taken row by row from the south-west, then gets
# a site at the nearby point that covers the most uncovered row points, so
# that thin strips between macros are covered along their length. Four
# placings of the lattice and the greedy cover alone are tried, and the one
# with the fewest sites is kept.
set ::spare_pitch $pitch
set ::spare_points $points
set ::spare_buckets [dict create]
set index 0
foreach point $points {
  dict lappend ::spare_buckets "[expr {[lindex $point 0] / $pitch}],[expr {[lindex $point 1] / $pitch}]" $index
  incr index
}

proc near {x y} {
  set bx [expr {$x / $::spare_pitch}]
  set by [expr {$y / $::spare_pitch}]
  set found {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$bx + $dx}],[expr {$by + $dy}]"
      if {![dict exists $::spare_buckets $key]} {
        continue
      }
      foreach index [dict get $::spare_buckets $key] {
        lassign [lindex $::spare_points $index] px py
        if {abs($px - $x) + abs($py - $y) <= $::spare_pitch} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

proc cover {seeds candidate_step} {
  set covered [lrepeat [llength $::spare_points] 0]
  set sites {}
  foreach site $seeds {
    foreach index [near {*}$site] {
      lset covered $index 1
    }
    lappend sites $site
  }
  set order {}
  set index 0
  foreach point $::spare_points {
    lappend order [list [lindex $point 1] [lindex $point 0] $index]
    incr index
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
    set first [lindex $entry 2]
    if {[lindex $covered $first]} {
      continue
    }
    lassign [lindex $::spare_points $first] x y
    set best {}
    foreach candidate [near $x $y] {
      lassign [lindex $::spare_points $candidate] cx cy
      if {$candidate != $first && (($cx - $x) % $candidate_step != 0 || ($cy - $y) % $candidate_step > $candidate_step / 4)} {
        continue
      }
      set gain 0
      foreach index [near $cx $cy] {
        if {![lindex $covered $index]} {
          incr gain
        }
      }
      if {$best eq "" || $gain > [lindex $best 1]} {
        set best [list $candidate $gain]
      }
    }
    set site [lindex $::spare_points [lindex $best 0]]
    foreach index [near {*}$site] {
      lset covered $index 1
    }
    lappend sites $site
  }
  return $sites
}

# lattice points that fall within a sample step of a row point
proc lattice {origin_x origin_y tolerance} {
  set seeds {}
  set core [[ord::get_db_block] getCoreArea]
  for {set i 0} {$origin_x + $i * $::spare_pitch <= [$core xMax]} {incr i} {
    for {set j 0} {$origin_y + $j * $::spare_pitch <= [$core yMax]} {incr j} {
      if {($i + $j) % 2 != 0} {
        continue
      }
      set x [expr {$origin_x + $i * $::spare_pitch}]
      set y [expr {$origin_y + $j * $::spare_pitch}]
      set best {}
      foreach index [near $x $y] {
        lassign [lindex $::spare_points $index] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance <= $tolerance && ($best eq "" || $distance < [lindex $best 1])} {
          set best [list $index $distance]
        }
      }
      if {$best ne ""} {
        lappend seeds [lindex $::spare_points [lindex $best 0]]
      }
    }
  }
  return $seeds
}

set candidate_step [expr {round($::env(SPARE_CANDIDATE_STEP) * $dbu)}]
set core [$block getCoreArea]
set sites [cover {} $candidate_step]
set how "greedy cover alone"
foreach {dx dy} {0 0 1 0 2 1 3 1} {
  set origin_x [expr {[$core xMin] + $dx * $pitch / 4}]
  set origin_y [expr {[$core yMin] + $dy * $pitch / 4}]
  set trial [cover [lattice $origin_x $origin_y $step] $candidate_step]
  if {[llength $trial] < [llength $sites]} {
    set sites $trial
    set how [format "lattice from (%.1f, %.1f) um" [expr {double($origin_x) / $dbu}] [expr {double($origin_y) / $dbu}]]
  }
}
utl::info FLW 980 [format "%d spare clusters by the %s, every row point within %.1f um of one" \
  [llength $sites] $how $::env(SPARE_PITCH)]

# unit, clock net and clock of the registers around a site
set ::spare_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master getType] eq "BLOCK"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock [clock_source [$clock_pin getNet]]
  if {$clock eq ""} {
    continue
  }
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  set box [$inst getBBox]
  lappend ::spare_registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $unit [[$clock_pin getNet] getName] $clock]
}

# the unit with the most registers within the pitch, and the clock net that
# most of them hang on there
proc owner {x y} {
  set units [dict create]
  set nets [dict create]
  set closest {}
  foreach register $::spare_registers {
    lassign $register rx ry unit net clock
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance <= $::spare_pitch} {
      dict incr units $unit
      dict incr nets [list $unit $net $clock]
    }
    if {$closest eq "" || $distance < [lindex $closest 0]} {
      set closest [list $distance $unit $net $clock]
    }
  }
  if {[dict size $units] == 0} {
    return [lrange $closest 1 3]
  }
  set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  set best {}
  dict for {key count} $nets {
    if {[lindex $key 0] eq $unit && ($best eq "" || $count > [lindex $best 1])} {
      set best [list [lrange $key 1 2] $count]
    }
  }
  return [list $unit {*}[lindex $best 0]]
}

# Fenced regions that other cells may share. A cluster inside one joins its
# group, because the legalizer moves cells that are not members out of it
# (up to 12 um in the top's engine in a trial).
set ::spare_fences {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {[$region getRegionType] eq "EXCLUSIVE" || $group eq "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend ::spare_fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc fence_group {x y} {
  foreach fence $::spare_fences {
    lassign $fence group x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $group
    }
  }
  return NULL
}

# the clusters
set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE_CELL)]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
set count 0
set flops 0
set ties 0
set index 0
foreach site $sites {
  lassign $site x y
  lassign [owner $x $y] unit clock_net clock
  set cluster [format "spare_%03d" $index]
  incr index

  # one tie cell for every SPARE_TIE_LOADS inputs
  set cells {}
  set loads $::env(SPARE_TIE_LOADS)
  set tie_count 0
  foreach entry $::env(SPARE_CELLS) {
    lassign [split $entry :] master_name number
    set master [[ord::get_db] findMaster $master_name]
    regsub {_ASAP7.*$} $master_name {} kind
    for {set n 0} {$n < $number} {incr n} {
      set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$n]
      foreach mterm [$master getMTerms] {
        if {[$master isSequential] && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect [$block findNet $clock_net]
          continue
        }
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {$loads == $::env(SPARE_TIE_LOADS)} {
          set net [odb::dbNet_create $block ${cluster}_low_$tie_count]
          set tie [odb::dbInst_create $block $tie_master ${cluster}_tie_$tie_count]
          [$tie findITerm $tie_pin] connect $net
          lappend cells $tie
          incr tie_count
          set loads 0
        }
        [$inst findITerm [$mterm getName]] connect $net
        incr loads
      }
      if {[$master isSequential]} {
        incr flops
      }
      lappend cells $inst
      incr count
    }
  }
  incr ties $tie_count

  # rows of at most SPARE_CLUSTER_WIDTH, alternately above and below the site
  set rows {}
  set row {}
  set width 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$width + $cell_width > $row_width && [llength $row] > 0} {
      lappend rows $row
      set row {}
      set width 0
    }
    lappend row $inst
    incr width $cell_width
  }
  lappend rows $row
  set group [fence_group $x $y]
  if {$group ne "NULL"} {
    foreach inst $cells {
      $group addInst $inst
    }
  }
  set bottom [expr {$y - $row_height / 2}]
  set row_index 0
  foreach row $rows {
    set offset [expr {($row_index + 1) / 2 * ($row_index % 2 ? 1 : -1)}]
    incr row_index
    set width 0
    foreach inst $row {
      incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    set left [expr {$left - $left % $site_width}]
    foreach inst $row {
      foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
      }
      $inst setLocation $left [expr {$bottom + $offset * $row_height}]
      $inst setPlacementStatus PLACED
      incr left [[$inst getMaster] getWidth]
      odb::dbStringProperty_create $inst spare_unit $unit
      odb::dbStringProperty_create $inst spare_clock $clock
      odb::dbStringProperty_create $inst spare_clock_net $clock_net
    }
  }
}
# A spare flop stays free until the tree is built (post_cts.tcl), because the
# tree builder stops on a sink that it may not touch.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set_dont_touch [get_nets spare_*_low_*]
utl::info FLW 981 "$count spare cells in [llength $sites] clusters, $flops of them flops, and $ties tie cells"
