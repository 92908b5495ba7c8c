# Clock trunks on a rule of double spacing
#
# A trunk runs from its clock port through the tree's buffers to the regional
# gates, the leaf roots and the partitions' clock pins. The leaf nets below
# them keep the default rule.
#
# The trunk keeps the least width. The kit's width tables allow only one, five
# or nine times the least width on M2 to M7, and wider wires need vias that the
# library lacks, so a double-width rule was routed at the least width and lost
# its spacing as well.

source $::env(FLOW_DIR)/common/clock_procs.tcl
set block [ord::get_db_block]
create_ndr -name clock_trunk -spacing *2

set count 0
foreach clock $::env(CLOCK_PORTS) {
  foreach net [trunk_nets $block $clock] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr count
  }
}
utl::info FLW 991 "$count trunk nets on rule clock_trunk"
