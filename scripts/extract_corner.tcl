# Parasitics of a finished level at one corner, from the kit's extraction rules

foreach lib $::env(EXTRACT_LIBS) {
  read_liberty $lib
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives no via resistance, so the kit's RC file sets it.
source $::env(EXTRACT_RC)
define_process_corner -ext_model_index $::env(EXTRACT_MODEL) $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
