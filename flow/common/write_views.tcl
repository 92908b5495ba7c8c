# Timing view of a finished level at one corner, and its abstract LEF

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# constraints as the tree stands
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The model carries the tree's insertion from the clock pins, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) \
  $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
}
