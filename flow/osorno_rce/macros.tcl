# Lanes stacked north to south; each lane's SRAMs in a row east of it, in mirrored pairs

source $::env(FLOW_DIR)/osorno_rce/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# lanes by the digit in their name
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rce_lane"} {
    if {![regexp {u_lane(\d+)$} [$inst getName] -> index]} {
      utl::error FLW 931 "lane instance [$inst getName] has no index"
    }
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 4} {
  utl::error FLW 932 "found [dict size $lanes] lanes, wanted 4"
}

# Each SRAM belongs to the lane and tap whose mem_rdata its read data drives.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set owner {}
  foreach iterm [$inst getITerms] {
    if {![string match rdata_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set pin [[$load getMTerm] getName]
      if {[[[$load getInst] getMaster] getName] eq "rce_lane"
          && [regexp {^mem_rdata\[(\d+)\]$} $pin -> bit]} {
        regexp {u_lane(\d+)$} [[$load getInst] getName] -> lane_index
        set owner [list $lane_index [expr {$bit / 51}]]
        break
      }
    }
    if {$owner ne {}} {
      break
    }
  }
  if {$owner eq {}} {
    utl::error FLW 933 "SRAM [$inst getName] drives no lane's mem_rdata"
  }
  dict set srams {*}$owner $inst
}

set lane_master [[dict get $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# M5 tracks, in nm
set m5_grid [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]]
set m5_offset [expr {[lindex $m5_grid 0] * 1000 / $dbu}]
set m5_pitch [expr {([lindex $m5_grid 1] - [lindex $m5_grid 0]) * 1000 / $dbu}]

foreach index [lsort -integer [dict keys $lanes]] {
  set lane [dict get $lanes $index]
  set top [expr {$core_top - $north_strip - $index * ($lane_height + $lane_channel)}]
  set x [snap [expr {$core_x + $west_gap}] $site_width]
  set y [snap [expr {$top - $lane_height}] $row_height]
  place_macro -macro_name [$lane getName] -location [list $x $y] -orientation R0

  # west to east: outer (pins west), inner (pins east), channel, inner (pins west), outer (pins east)
  set taps [dict get $srams $index]
  if {[dict size $taps] != 4} {
    utl::error FLW 934 "lane $index has [dict size $taps] SRAMs, wanted 4"
  }
  set sram_master [[dict get $taps 0] getMaster]
  set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
  set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
  set column_x [expr {$x + $lane_width + $column_gap}]
  set sram_y [snap [expr {$y + $lane_height - $sram_height}] $row_height]
  # The SRAM width is no whole number of sites, so each macro stands a few
  # sites after the one before; pairs 10 nm apart broke the spacing of their
  # obstructions on M1 to M3.
  set end [expr {$column_x - $pair_gap}]
  foreach tap {0 1 2 3} orientation {R0 MY R0 MY} gap [list $pair_gap $pair_gap $sram_channel $pair_gap] {
    set sram_x [expr {ceil(($end + $gap) / $site_width - 1e-6) * $site_width}]

    # The pins sit on the edge that faces out (west for R0, east for MY).
    # Detailed routing left hundreds of spacing faults at the access vias
    # where the nearest M5 track outside a west edge was 24 or 36 nm off, and
    # none at 12 or 18 nm (or at 4 to 28 nm outside an east edge), so the
    # macro moves by sites until its edge is in that range.
    set reach [dict create R0 {12 18} MY {4 28}]
    for {set step 0} {$step < 8} {incr step} {
      set edge [expr {round(1000 * ($orientation eq "R0" ? $sram_x : $sram_x + $sram_width))}]
      set outside [expr {$orientation eq "R0" ? ($edge - $m5_offset) % $m5_pitch
                         : ($m5_offset - $edge) % $m5_pitch}]
      lassign [dict get $reach $orientation] nearest farthest
      if {$outside >= $nearest && $outside <= $farthest} {
        break
      }
      set sram_x [expr {$sram_x + $site_width}]
    }
    place_macro -macro_name [[dict get $taps $tap] getName] -location [list $sram_x $sram_y] \
      -orientation $orientation
    set end [expr {$sram_x + $sram_width}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus LOCKED
  }
}
