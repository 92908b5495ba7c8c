# Scratch copy of a routed level without the spares of one region, the bad
# case of the spare check

read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

proc cluster {name} {
  if {[regexp {^(spare_[0-9]+)_} $name -> cluster]} {
    return $cluster
  }
  return {}
}

# clusters of each region
set regions [dict create]
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst spare_unit]
  if {[cluster [$inst getName]] ne "" && $property ne "NULL"} {
    dict set regions [$property getValue] [cluster [$inst getName]] 1
  }
}
if {[dict size $regions] == 0} {
  utl::error FLW 1046 "no spares with a spare_unit property in $::env(SPARES_ODB)"
}

# the region with the most clusters, unless one is named
if {[info exists ::env(SPARES_STRIP_UNIT)]} {
  set unit $::env(SPARES_STRIP_UNIT)
} else {
  set unit {}
  foreach name [lsort [dict keys $regions]] {
    if {$unit eq "" || [dict size [dict get $regions $name]] > [dict size [dict get $regions $unit]]} {
      set unit $name
    }
  }
}
if {![dict exists $regions $unit]} {
  utl::error FLW 1047 "no spares of region $unit"
}
set clusters [dict get $regions $unit]

# Spares and their tie nets are dont_touch, which must be cleared before
# they can be destroyed, the nets' first.
set nets {}
foreach net [$block getNets] {
  if {[string match spare_*_low_* [$net getName]] && [dict exists $clusters [cluster [$net getName]]]} {
    $net setDoNotTouch 0
    lappend nets $net
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $clusters [cluster [$inst getName]]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net $nets {
  odb::dbNet_destroy $net
}
utl::info FLW 1048 "region $unit: $removed spare and tie cells and [llength $nets] tie nets of [dict size $clusters] clusters removed\
  ([join [lsort [dict keys $clusters]] {, }])"
write_db $::env(SPARES_STRIP_OUT)
