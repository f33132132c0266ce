# ============================================================================
# metal_resize.tcl -- metal patch that also resizes a register
# ============================================================================
# The patch of metal_inverters.tcl, with the register that it feeds taken
# from SDFHx1 to SDFHx2, which no metal-only ECO may do.

source [file join [file dirname [info script]] metal_inverters.tcl]

set register [metal_inst {write_stage.close_row\[3\]$_DFF_P_}]
regsub {^SDFHx1} [[$register getMaster] getName] SDFHx2 larger
$register swapMaster [[ord::get_db] findMaster $larger]
