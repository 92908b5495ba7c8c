# Constraints of one mode on a level's netlist: every endpoint timed and every
# register clocked, in the sign-off timer

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
source $::env(CHECK_SDC)

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set text [sta::redirect_string_end]

# The timer lists an endpoint that only a maximum delay from an unclocked
# input reaches, such as a scan enable pin in shift, though that bound times it.
set untimed {}
set listed 0
foreach line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "unconstrained endpoint $name not found"
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} {
    lappend untimed $name
  }
}
set reported 0
regexp {There are (\d+) unconstrained endpoints} $text -> reported
if {$reported != $listed} {
  error "$reported unconstrained endpoints reported, $listed listed"
}
puts "$listed endpoints listed as unconstrained, [llength $untimed] of them untimed"
puts [join [lrange $untimed 0 19] \n]

set unclocked 0
regexp {There are (\d+) register/latch pins with no clock} $text -> unclocked

set failures 0
foreach {name count} [list "untimed endpoints" [llength $untimed] "register pins with no clock" $unclocked] {
  if {$count == 0} {
    puts "CHECK PASS $name in $::env(CHECK_MODE)"
  } else {
    puts "CHECK FAIL $name in $::env(CHECK_MODE): $count"
    incr failures
  }
}
exit [expr {$failures > 0}]
