# ============================================================================
# detail_place.tcl -- port buffers held at their pins
# ============================================================================
# Clock gate clones, tree buffers and hold buffers are legalized later among
# the decode inputs' buffers, which moved up to 13 um from their pins when
# they were free. Held FIRM, they stay, and the later cells move instead.

set held 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] || [llength [$net getBTerms]] == 0} continue
  foreach pin [$net getITerms] {
    [$pin getInst] setPlacementStatus FIRM
    incr held
  }
}
utl::info FLW 753 "detail_place: $held port buffers held at their pins"
