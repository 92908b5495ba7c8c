# Parasitics of a finished level at one corner, from the kit's extraction rules

read_db $::env(EXTRACT_ODB)

define_process_corner -ext_model_index $::env(EXTRACT_MODEL) $::env(EXTRACT_CORNER)
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
