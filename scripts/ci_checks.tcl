# Checks on a globally placed layout: supplies, macros, placement

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set failures 0
proc report_check {name ok detail} {
  if {$ok} {
    puts "CHECK PASS $name"
  } else {
    puts "CHECK FAIL $name: $detail"
    incr ::failures
  }
}

# supplies: every power and ground pin on a net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check "supply pins connected" [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] open, such as [lrange $open_supplies 0 2]"

# macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set bad_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || ($grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid))} {
    lappend bad_macros [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
report_check "macros legal" [expr {[llength $bad_macros] == 0}] [lrange $bad_macros 0 4]

# placement: nothing left unplaced
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report_check "every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)

if {$failures > 0} {
  puts "CHECK FAIL: $failures checks failed"
  exit 1
}
puts "CHECK PASS all"
