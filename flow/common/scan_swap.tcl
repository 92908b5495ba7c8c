# Swap every flop that has a scan twin for it; chains are stitched after global placement

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan enable net $::env(SCAN_ENABLE_PORT) not found"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_.*)$} [$master getName] -> edge drive suffix]} {
    if {[$master isSequential] && [$master getType] eq "CORE"} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until stitching, each scan input reads its own flop. This loads QN as a
  # chain link will, and leaves no constant net with thousands of readers.
  set output_net [dict get $nets QN]
  if {$output_net ne "NULL"} {
    [$scan_flop findITerm SI] connect $output_net
  }
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops replaced, [llength $kept] sequential cells without a scan twin"
foreach name $kept {
  utl::info FLW 903 "  no scan twin: $name"
}
