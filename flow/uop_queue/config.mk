# ============================================================================
# config.mk -- ORFS settings of the queue partition
# ============================================================================

BLOCK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR  := $(abspath $(BLOCK_DIR)/../..)
KIT_DIR   := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = uop_queue
export DESIGN_NICKNAME = uop_queue
export PLATFORM        = asap7
export FLOW_ROOT       = $(ROOT_DIR)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES         ?= $(addprefix $(ROOT_DIR)/rtl/,uop_queue.sv bank_ram.sv clock_gate.sv) \
                                $(sort $(wildcard $(ROOT_DIR)/rtl/queue_*.sv))
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(ROOT_DIR)/constraints/uop_queue.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1071.4

# Map for the slow corner, with LVT flops and clock buffers, and without the
# stock adder map, whose FAx1 and HAxp5 are slow at this clock.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Repair at both corners. The banks have one view, used at every corner.
# The typical corner serves the clock slew check and the typical view.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Width from the bank row and its four pin channels, height from the
# synthesized area at 56% utilization (partition budgets, section 2).
export DIE_AREA  = 0 0 104 69.12
export CORE_AREA = 0.972 1.08 103.032 68.04

export FOOTPRINT_TCL       = $(BLOCK_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(ROOT_DIR)/flow/scan_swap.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl

# The top's taps are RVT, and so are these, so that both levels of the
# merged layout use one tap cell.
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.65
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/global_place.tcl
export POST_RESIZE_TCL       = $(BLOCK_DIR)/place.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/detail_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The constraints are read again after the tree, under a name that the CTS
# stage keeps.
export QUEUE_SDC              = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock_repair.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Decap goes in once global routing and its repairs are done.
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/detail_route.tcl
