# Before the tree: clock wire estimates, a leaf root per clock for the ungated
# flops, and the SRAM clock pins taken off

source $::env(FLOW_DIR)/common/clock_procs.tcl

# The platform's clock estimate is about M2's resistance; the tree runs higher.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]

# Each clock port's ungated flops hang on a buffer at that clock's gate bank,
# so that the tree builder balances them as one more region behind the bank.
foreach clock $::env(CLOCK_PORTS) {
  set net [[$block findBTerm $clock] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && [$master getType] ne "BLOCK"} {
      lappend flops $iterm
    }
  }
  if {[llength $flops] == 0} {
    continue
  }

  set bank clock_bank_$clock
  if {[$block findRegion $bank] eq "NULL"} {
    set bank clock_gate_bank
  }
  set region [$block findRegion $bank]
  if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set x 0
    set y 0
    foreach iterm $flops {
      lassign [center [$iterm getInst]] flop_x flop_y
      incr x $flop_x
      incr y $flop_y
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
  }

  set leaf_net [odb::dbNet_create $block clock_leaf_$clock]
  $leaf_net setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $leaf_net
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_leaf_root_$clock]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$region ne "NULL"} {
    [$block findGroup $bank] addInst $buffer
  }
  set_dont_touch [get_cells clock_leaf_root_$clock]
  utl::info FLW 961 [format "leaf root for %d ungated flops on %s at (%.1f, %.1f)" \
    [llength $flops] $clock [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The tree builder would put the SRAMs on a macro tree of their own; their
# clock pins join the register tree after it is built.
set ::detached_clock_pins {}
if {[info exists ::env(CTS_DETACHED_MACROS)]} {
  foreach inst [$block getInsts] {
    if {![string match $::env(CTS_DETACHED_MACROS) [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin $::env(CTS_DETACHED_PINS) {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend ::detached_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 962 "[llength $::detached_clock_pins] macro clock pins off the tree"
}

# Spares keep their places through the tree and its repairs, whose buffers
# otherwise push them away from their clusters; the post-CTS hook frees them.
if {[info exists ::env(SPARE_CELLS)]} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
