# Constraints of a finished level in one mode, written out as plain SDC

foreach lib $::env(MODE_LIBS) {
  read_liberty $lib
}
read_db $::env(MODE_ODB)
read_spef $::env(MODE_SPEF)

# Port budgets count from the built tree's mean arrival, so each one is
# written with its reference pin.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE_NAME)
source $::env(MODE_SDC)

set file $::env(MODE_OUT)
write_sdc -no_timestamp $file
set in [open $file]
set body [read $in]
close $in
set out [open $file w]
puts $out "# [[ord::get_db_block] getName] in mode $::env(MODE_NAME), generated from $::env(MODE_SOURCE) (ps, fF)"
puts -nonewline $out $body
close $out
