# ============================================================================
# metal_top_buffer.tcl -- spare buffer on one net of the top
# ============================================================================
# Metal-only patch of the top. The net into the D pin of
# control_ring.ring[49], on the 100 MHz ring clock, has one load and a
# driver next to a spare cluster. It is taken through the nearest spare
# buffer, which leaves the function as it was.

set load {control_ring.ring\[49\]$_SDFF_PN0_/D}
set net  [net_of $load]
lassign [pin_location [driver_of $net]] x y

set buffer [spare_pick buf $x $y]
new_net metal_ring_49

connect_pin $buffer/A $net
connect_pin $buffer/Y metal_ring_49
move_loads metal_ring_49 [list $load]
