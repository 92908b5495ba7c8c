# Libraries at both corners, a saved layout and its constraints

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(ECO_[string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(ECO_ODB)
read_sdc $::env(ECO_SDC)
source $::env(ECO_RC)
set_propagated_clock [all_clocks]
