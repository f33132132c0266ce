# ============================================================================
# plain_flop.tcl -- copy of a placed block with one stray plain flop
# ============================================================================
# Run in openroad with FAULT_IN and FAULT_OUT. The flop is a spare's master
# under another name, placed beside the first spare cluster.

read_db $::env(FAULT_IN)

set block [ord::get_db_block]
set flop  [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R] stray_flop]
lassign [[$block findInst spare_0_dff0] getLocation] x y
$flop setLocation $x $y
$flop setPlacementStatus PLACED

write_db $::env(FAULT_OUT)
