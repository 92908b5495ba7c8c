# Constraints of a finished level in one mode at one corner, as plain SDC

foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(MODE_LEFS) {
  read_lef $lef
}
read_def $::env(MODE_DEF)
read_spef $::env(MODE_SPEF)

# port budgets against the built tree, at this corner alone
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
source $::env(MODE_SDC)

set file $::env(MODE_OUT)
write_sdc -no_timestamp $file.raw
set in [open $file.raw]
set lines [split [read $in] \n]
close $in
file delete $file.raw

# Sign-off takes a reference pin's late arrival on setup and its early arrival
# on hold, where other timers take the capture side's, so each budget is
# written as a number: the arrival is added to an input delay and subtracted
# from an output delay.
set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set body {}
foreach line $lines {
  if {![regexp $pattern $line -> command kind delay options pin rest]} {
    if {[string match *-reference_pin* $line]} {
      error "unexpected port delay: $line"
    }
    lappend body $line
    continue
  }
  if {[regexp -- {-(rise|fall)\M} $options] || [string match *-clock_fall* $options]} {
    error "only rising references on rising clocks are written: $line"
  }
  regexp {get_clocks \{([^\}]+)\}} $options -> clock
  if {![info exists late($pin)]} {
    set late($pin) [get_property [get_pins $pin] arrival_max_rise]
    set early($pin) [get_property [get_pins $pin] arrival_min_rise]
  }
  set reference_clock($pin) $clock
  set sign [expr {$kind eq "input" ? 1 : -1}]
  foreach side {max min} arrival [list $late($pin) $early($pin)] {
    if {[string match "*-$side *" $options] || ![regexp -- {-(max|min) } $options]} {
      set written [regsub -- {-(max|min) } $options ""]
      lappend body [format "%s %.4f %s-%s %s" $command [expr {$delay + $sign * $arrival}] $written $side $rest]
    }
  }
}

set out [open $file w]
puts $out "# [[ord::get_db_block] getName] in mode $::env(MODE_NAME) at the $::env(MODE_CORNER) corner, generated from $::env(MODE_SOURCE) (ps, fF)"
puts $out "#"
puts $out "# Port delays count from the clock arrival at a reference register, its"
puts $out "# late arrival for -max and its early arrival for -min:"
foreach pin [lsort [array names late]] {
  puts $out [format "#   %-6s %9.4f %9.4f  %s" $reference_clock($pin) $late($pin) $early($pin) $pin]
}
puts -nonewline $out [join $body \n]
close $out
