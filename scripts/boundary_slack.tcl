# Worst setup and hold slack of each lane port class at one corner, and at the
# top the worst path through each class's lane pins

foreach lib $::env(BOUNDARY_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BOUNDARY_NETLIST)
link_design $::env(BOUNDARY_TOP)

# The port budgets count from the mean clock arrival, which needs the
# parasitics, and the constraints then want them read once more.
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BOUNDARY_SPEF)

set name $::env(BOUNDARY_TOP)_$::env(BOUNDARY_CORNER)
set out $::env(BOUNDARY_DIR)
file mkdir $out

# port classes: name, direction and the lane's port names
set classes {
  west_samples  in  {in_sample* in_valid}
  east_samples  out {out_sample* out_valid}
  tentative     in  {tent_dec* tent_valid}
  read_data     in  {mem_rdata*}
  offsets       out {mem_offset*}
  captures      out {cap_data* cap_toggle}
  coefficients  in  {coef_data* coef_tag* coef_load fill_clear}
  ring          in  {ring_in*}
  ring_out      out {ring_out*}
  scan_in       in  {scan_in*}
  scan_out      out {scan_out*}
}

proc class_objects {patterns} {
  if {$::env(BOUNDARY_TOP) eq "rce_lane"} {
    return [get_ports $patterns]
  }
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins u_lane*/$pattern]
  }
  return $pins
}

set summary [open $out/$name.txt w]
puts $summary "class\tsetup_ps\thold_ps\tpins"
foreach {class direction patterns} $classes {
  set objects [class_objects $patterns]
  if {[llength $objects] == 0} {
    error "class $class matches no port or pin"
  }
  set key [expr {$::env(BOUNDARY_TOP) eq "rce_lane" ? ($direction eq "in" ? "-from" : "-to") : "-through"}]
  set line [list $class]
  foreach check {max min} {
    set ends [find_timing_paths $key $objects -path_delay $check -group_path_count 1]
    if {[llength $ends] == 0} {
      lappend line unconstrained
    } else {
      lappend line [format %.1f [get_property [lindex $ends 0] slack]]
    }
    report_checks $key $objects -path_delay $check -format full_clock_expanded -digits 1 \
      > $out/${name}_${class}_$check.rpt
  }
  lappend line [llength $objects]
  puts $summary [join $line \t]
}
close $summary
puts [exec cat $out/$name.txt]
