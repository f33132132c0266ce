# ============================================================================
# global_place.tcl -- scan chain, supplies and spares after global placement
# ============================================================================

source [file join $::env(FLOW_ROOT) flow scan_stitch.tcl]
source [file join $::env(FLOW_ROOT) flow uop_queue port_buffers.tcl]

# Port and timing buffers of global placement join the grid
global_connect

# Spare clusters
source [file join $::env(FLOW_ROOT) flow spares.tcl]
