# Spare cells of one routed level: every spare, its clock domain and the
# distance from the rows to the nearest spare of each type

source [file join [file dirname [info script]] .. flow common clock_procs.tcl]

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(SPARES_OUT)
file mkdir $out

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc property {inst name} {
  set property [odb::dbStringProperty_find $inst $name]
  return [expr {$property eq "NULL" ? "-" : [$property getValue]}]
}

# spares by name, ties apart
set spares {}
set ties {}
set clusters [dict create]
set misnamed 0
foreach cell [get_cells spare_*] {
  set inst [$block findInst [get_full_name $cell]]
  set name [$inst getName]
  if {![regexp {^(spare_[0-9]+)_(.+)_[0-9]+$} $name -> cluster kind]} {
    utl::warn FLW 1041 "$name does not follow the spare naming rule"
    incr misnamed
    continue
  }
  dict incr clusters $cluster
  if {$kind eq "tie"} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}

# properties without the name
set unnamed 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [property $inst spare_unit] ne "-"} {
    utl::warn FLW 1042 "[$inst getName] carries spare_unit but is not named as a spare"
    incr unnamed
  }
}

# registers and the clock port behind each
set bucket [expr {round(5.0 * $dbu)}]
set registers [dict create]
set register_count 0
set untraced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK" || [string match ICG* [$master getName]]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set clock [clock_source [$clock_pin getNet]]
  if {$clock eq ""} {
    incr untraced
    continue
  }
  lassign [center $inst] x y
  dict lappend registers "[expr {$x / $bucket}],[expr {$y / $bucket}]" [list $x $y $clock]
  incr register_count
}
utl::info FLW 1043 "$register_count registers traced to a clock port, $untraced not traced"

# The domain measured for a spare is the clock port that most of its eight
# nearest registers hang on, the nearer one on a tie. Buckets are searched in
# growing squares until no register outside the square can be nearer than
# the eighth found.
proc nearby_clock {x y} {
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  for {set ring 1} {$ring < 200} {incr ring} {
    set found {}
    for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
      for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
        if {[dict exists $::registers $i,$j]} {
          foreach register [dict get $::registers $i,$j] {
            lassign $register rx ry clock
            lappend found [list [expr {abs($rx - $x) + abs($ry - $y)}] $clock]
          }
        }
      }
    }
    set found [lrange [lsort -integer -index 0 $found] 0 7]
    if {[llength $found] == 8 && [lindex $found end 0] <= $ring * $::bucket} {
      break
    }
  }
  if {[llength $found] == 0} {
    return -
  }
  set votes [dict create]
  foreach entry $found {
    dict incr votes [lindex $entry 1]
  }
  set best {}
  foreach entry $found {
    set clock [lindex $entry 1]
    if {$best eq "" || [dict get $votes $clock] > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

# table of every spare and tie
set table [open $out/spares.tsv w]
puts $table "instance\tcell\tx_um\ty_um\tregion\tclock\tclock_nearby"
set sites [dict create]
set counts [dict create]
set flops [dict create]
set recorded_flops [dict create]
set unlabelled 0
set differs 0
set named {}
foreach inst [concat $spares $ties] {
  lappend named [list [$inst getName] $inst]
}
foreach entry [lsort -index 0 $named] {
  set inst [lindex $entry 1]
  set cell [[$inst getMaster] getName]
  lassign [center $inst] x y
  set unit [property $inst spare_unit]
  set clock [property $inst spare_clock]
  if {$unit eq "-" || $clock eq "-"} {
    utl::warn FLW 1044 "[$inst getName] lacks its spare_unit or spare_clock property"
    incr unlabelled
  }
  set nearby [nearby_clock $x $y]
  puts $table [join [list [$inst getName] $cell [microns $x] [microns $y] $unit $clock $nearby] \t]
  if {[lsearch -exact $ties $inst] >= 0} {
    continue
  }
  dict incr counts $cell
  dict lappend sites $cell [list $x $y]
  if {[[$inst getMaster] isSequential]} {
    dict incr flops $nearby
    dict incr recorded_flops $clock
    if {$nearby ne $clock} {
      incr differs
    }
  }
}
close $table

# macros, whose area holds no row points
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# stretches of each row outside the macros, at the row's centre line
set stretches {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set open [list [list [$box xMin] [$box xMax]]]
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$y <= $my0 || $y >= $my1} {
      continue
    }
    set cut {}
    foreach stretch $open {
      lassign $stretch x0 x1
      if {$mx1 <= $x0 || $mx0 >= $x1} {
        lappend cut $stretch
        continue
      }
      if {$mx0 > $x0} {
        lappend cut [list $x0 $mx0]
      }
      if {$mx1 < $x1} {
        lappend cut [list $mx1 $x1]
      }
    }
    set open $cut
  }
  if {[llength $open] > 0} {
    lappend stretches [list $y $open]
  }
}

# Along a row the distance to the nearest spare of a type is the lower
# envelope of cones of slope one, each standing at a spare's x as high as
# the spare is off the row. The worst point of a stretch is one of its ends
# or a crossing of two neighbouring cones, so the envelope is taken exactly
# rather than sampled. Spares are kept in bands of rows, and a row looks at
# bands ever farther out until none beyond can come nearer than its worst
# point.
set band [expr {round(10.0 * $dbu)}]

proc envelope {cones} {
  set kept {}
  foreach cone [lsort -integer -index 0 $cones] {
    lassign $cone x h
    if {[llength $kept] > 0} {
      lassign [lindex $kept end] kx kh
      if {$kh + $x - $kx <= $h} {
        continue
      }
    }
    while {[llength $kept] > 0} {
      lassign [lindex $kept end] kx kh
      if {$h + $x - $kx > $kh} {
        break
      }
      set kept [lrange $kept 0 end-1]
    }
    lappend kept $cone
  }
  return $kept
}

proc height {kept x} {
  set best {}
  foreach cone $kept {
    lassign $cone cx h
    set value [expr {abs($x - $cx) + $h}]
    if {$best eq "" || $value < $best} {
      set best $value
    }
  }
  return $best
}

# worst point of a row as {distance x}
proc row_worst {kept open} {
  set worst {-1 0}
  foreach stretch $open {
    lassign $stretch x0 x1
    foreach x [list $x0 $x1] {
      set value [height $kept $x]
      if {$value > [lindex $worst 0]} {
        set worst [list $value $x]
      }
    }
  }
  foreach left [lrange $kept 0 end-1] right [lrange $kept 1 end] {
    lassign $left lx lh
    lassign $right rx rh
    set x [expr {($lx + $rx + $rh - $lh) / 2.0}]
    set value [expr {($rx - $lx + $lh + $rh) / 2.0}]
    if {$value <= [lindex $worst 0]} {
      continue
    }
    foreach stretch $open {
      lassign $stretch x0 x1
      if {$x >= $x0 && $x <= $x1} {
        set worst [list $value $x]
        break
      }
    }
  }
  return $worst
}

set distances [dict create]
set band_count [expr {[[$block getDieArea] yMax] / $band + 1}]
foreach cell [lsort [dict keys $sites]] {
  set bands [dict create]
  foreach site [dict get $sites $cell] {
    dict lappend bands [expr {[lindex $site 1] / $band}] $site
  }
  set worst {-1 0 0}
  foreach row $stretches {
    lassign $row y open
    set home [expr {$y / $band}]
    set cones {}
    for {set reach 0} {$reach <= $band_count} {incr reach} {
      foreach index [lsort -unique [list [expr {$home - $reach}] [expr {$home + $reach}]]] {
        if {[dict exists $bands $index]} {
          foreach site [dict get $bands $index] {
            lassign $site sx sy
            lappend cones [list $sx [expr {abs($sy - $y)}]]
          }
        }
      }
      if {[llength $cones] == 0} {
        continue
      }
      set here [row_worst [envelope $cones] $open]
      if {[lindex $here 0] <= $reach * $band} {
        break
      }
    }
    if {[lindex $here 0] > [lindex $worst 0]} {
      set worst [list [lindex $here 0] [lindex $here 1] $y]
    }
  }
  dict set distances $cell $worst
}

set summary [open $out/summary.tsv w]
puts $summary "item\tname\tvalue\tx_um\ty_um"
puts $summary "rows\t-\t[llength $stretches]\t-\t-"
puts $summary "clusters\t-\t[dict size $clusters]\t-\t-"
puts $summary "ties\t-\t[llength $ties]\t-\t-"
foreach cell [lsort [dict keys $counts]] {
  puts $summary "count\t$cell\t[dict get $counts $cell]\t-\t-"
}
foreach cell [lsort [dict keys $distances]] {
  lassign [dict get $distances $cell] distance x y
  puts $summary "distance\t$cell\t[microns $distance]\t[microns $x]\t[microns $y]"
}
foreach clock [lsort [dict keys $flops]] {
  puts $summary "flops\t$clock\t[dict get $flops $clock]\t-\t-"
}
foreach clock [lsort [dict keys $recorded_flops]] {
  puts $summary "flops_recorded\t$clock\t[dict get $recorded_flops $clock]\t-\t-"
}
puts $summary "clock_differs\t-\t$differs\t-\t-"
puts $summary "misnamed\t-\t$misnamed\t-\t-"
puts $summary "unnamed\t-\t$unnamed\t-\t-"
puts $summary "unlabelled\t-\t$unlabelled\t-\t-"
puts $summary "untraced_registers\t-\t$untraced\t-\t-"
close $summary
utl::info FLW 1045 "[llength $spares] spares and [llength $ties] ties in [dict size $clusters] clusters, tables in $out"
