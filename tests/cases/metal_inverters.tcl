# ============================================================================
# metal_inverters.tcl -- two spare inverters in series on one net
# ============================================================================
# Metal-only patch of the partition. The net into the D pin of
# write_stage.close_row[3] has one load, and its driver lies next to a
# spare cluster. The net is taken through two spare inverters of the
# nearest cluster, which leaves the function as it was.

set load {write_stage.close_row\[3\]$_DFF_P_/D}
set net  [net_of $load]
lassign [pin_location [driver_of $net]] x y

set first  [spare_pick inv $x $y]
set second [spare_pick inv $x $y]
new_net metal_close_row_3_inverted
new_net metal_close_row_3

connect_pin $first/A  $net
connect_pin $first/Y  metal_close_row_3_inverted
connect_pin $second/A metal_close_row_3_inverted
connect_pin $second/Y metal_close_row_3
move_loads metal_close_row_3 [list $load]
