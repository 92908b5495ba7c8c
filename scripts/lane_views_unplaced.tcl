# Timing view of the lane netlist for one corner, for the top's early checks
# in CI; the placed lane's views come from the flow

set corner $::env(VIEW_CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}

read_verilog $::env(VIEW_NETLIST)
link_design rce_lane

# Views are written without the driving cells, which would count the
# port's driver into every arc.
set ::env(SDC_WITHOUT_DRIVERS) 1
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name rce_lane_$::env(VIEW_ROLE) $::env(VIEW_OUT)
