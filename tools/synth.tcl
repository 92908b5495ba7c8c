# Synthesis of one level with gatesyn; settings come from the environment (tools/tools.mk)

proc env_list {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}

# The platform bars the sub-unit sizes; DFFHQx4 and DFFLQx4 have no scan twin,
# and scan flops and clock gates enter only by the layout's swap and the RTL.
set_dont_use [env_list SYNTH_DONT_USE]
set_tie_cells -high [list $::env(SYNTH_TIE_HIGH) H] -low [list $::env(SYNTH_TIE_LOW) L] -per_port

# design rules
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set rtl_args [list -top $top]
foreach dir [env_list SYNTH_INCLUDES] {
  lappend rtl_args -include $dir
}
foreach box [env_list SYNTH_BLACKBOXES] {
  lappend rtl_args -blackbox $box
}
read_rtl {*}$rtl_args {*}[env_list SYNTH_FILES]
link_design $top

if {[info exists ::env(SYNTH_SDC_DIR)] && $::env(SYNTH_SDC_DIR) ne ""} {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist $::env(SYNTH_NETLIST)

# reports
report_design_area > $out_dir/synth_area.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_results > $out_dir/synth_results.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_wns > $out_dir/synth_wns.txt
report_tns >> $out_dir/synth_wns.txt
