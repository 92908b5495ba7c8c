# A level's hand-off DEF read against its LEFs in a fresh session; exits 1 on
# any finding

set level $::env(OPEN_LEVEL)
foreach lef $::env(OPEN_LEFS) {
  read_lef $lef
}
read_def $::env(OPEN_DEF)

set findings {}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  lappend findings "design [$block getName], not $level"
}

set unplaced 0
set masters {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  dict incr masters [[$inst getMaster] getName]
}
if {$unplaced > 0} {
  lappend findings "$unplaced instances not placed"
}

# macros and their expected counts, as NAME=COUNT
foreach entry $::env(OPEN_MACROS) {
  lassign [split $entry =] name count
  set found [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
  if {$found != $count} {
    lappend findings "$found instances of $name, not $count"
  }
}

# The die must match the level's own abstract, which a parent places.
set die [$block getDieArea]
set units [$block getDefUnits]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
set abstract [open $::env(OPEN_ABSTRACT)]
set text [read $abstract]
close $abstract
regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $text -> lef_width lef_height
if {abs($width - $lef_width) > 1e-3 || abs($height - $lef_height) > 1e-3} {
  lappend findings "die $width x $height um, abstract $lef_width x $lef_height um"
}

# and so must the pins
set lef_pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $text] {set name}]]
set def_pins {}
foreach bterm [$block getBTerms] {
  lappend def_pins [$bterm getName]
}
set def_pins [lsort $def_pins]
set pins [llength $def_pins]
if {$def_pins ne $lef_pins} {
  lappend findings "pins differ from the abstract's"
}

set nets [llength [$block getNets]]
set summary [open $::env(OPEN_OUT).txt w]
puts $summary [format "%s layout: die %.3f x %.3f um, %d instances of %d masters, %d pins, %d nets, %s" \
  $level $width $height [llength [$block getInsts]] [dict size $masters] $pins $nets \
  [expr {[llength $findings] ? "FAIL ([join $findings {; }])" : "pass"}]]
close $summary
puts [exec cat $::env(OPEN_OUT).txt]
exit [expr {[llength $findings] > 0}]
