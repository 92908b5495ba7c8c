# The top's own SLVT cells with the worst setup path through each, at one corner

source [file join [file dirname [info script]] timing_session.tcl]

read_design $::env(SLVT_LIBS) $::env(SLVT_NETLISTS) osorno_rce

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(SLVT_SDC)
set_propagated_clock [all_clocks]

read_parasitics $::env(SLVT_SPEFS)

# top-level instances only, so a flat session leaves the lanes' cells out
set cells [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]
if {[llength $cells] == 0} {
  error "no SLVT cells at the top"
}

set rows [open $::env(SLVT_OUT).tmp w]
puts $rows [join {cell master slack launch_clock capture_clock startpoint endpoint} \t]
set timed 0
foreach cell $cells {
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set path_end ""
  if {[llength $outputs]} {
    set path_end [lindex [find_timing_paths -through $outputs -path_delay max -group_path_count 1 -sort_by_slack] 0]
  }
  if {$path_end eq ""} {
    puts $rows [join [list [get_full_name $cell] [get_property $cell ref_name] - - - - -] \t]
    continue
  }
  incr timed
  set launch [$path_end startpoint_clock]
  set capture [$path_end endpoint_clock]
  puts $rows [join [list [get_full_name $cell] [get_property $cell ref_name] \
    [format %.1f [expr {1e12 * [$path_end slack]}]] \
    [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "-" : [get_name $capture]}] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]] \t]
}
close $rows
if {$timed == 0} {
  error "no timed path through any of [llength $cells] SLVT cells"
}
file rename -force $::env(SLVT_OUT).tmp $::env(SLVT_OUT)
puts "[llength $cells] SLVT cells, $timed on a timed path"
