# ============================================================================
# config.mk -- ORFS settings of the top level
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

# Views written by the partition flow. Another set, such as views of a placed
# partition, can be named on make's command line.
PARTITION_VIEWS   ?= $(PROJECT_DIR)/build/uop_queue/views
PARTITION_SOURCES  = $(addprefix $(PROJECT_DIR)/rtl/,uop_queue.sv queue_%.sv bank_ram.sv)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = uop_merge
export DESIGN_NICKNAME = uop_merge
export VERILOG_FILES   = $(filter-out $(PARTITION_SOURCES),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE        = $(PROJECT_DIR)/constraints/uop_merge.func.sdc

# The partition enters as its abstract and Liberty cell, so its own sources
# stay out of synthesis. The front end's black box of a module read from
# source fails on the partition's generate loops.
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/uop_queue.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/uop_queue_slow.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND     = slang

# Mapped for the slow corner, without the stock adder map
export CORNER                 = WC
export ASAP7_USE_VT           = RVT LVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The SDC sets its period through a variable, which the flow's parser misses.
export ABC_CLOCK_PERIOD_IN_PS = 1071.4

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/uop_queue_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/uop_queue_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows the partition outline. Across it holds four columns, three
# 10 um channels and two 5 um margins, and up it holds two rows, the 50 um
# spine and two 5 um margins.
PARTITION_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(PARTITION_VIEWS)/uop_queue.lef 2>/dev/null)
ifeq ($(PARTITION_SIZE),)
  $(error no partition abstract in $(PARTITION_VIEWS))
endif
DIE_WIDTH  := $(shell awk 'BEGIN {printf "%.3f", 4 * $(word 1,$(PARTITION_SIZE)) + 3 * 10 + 2 * 5}')
DIE_HEIGHT := $(shell awk 'BEGIN {printf "%.3f", 2 * $(word 2,$(PARTITION_SIZE)) + 50 + 2 * 5}')

export DIE_AREA           = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA          = 1.08 1.08 $(shell awk 'BEGIN {printf "%.3f %.3f", $(DIE_WIDTH) - 1.08, $(DIE_HEIGHT) - 1.08}')
export FOOTPRINT_TCL      = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(TOP_FLOW_DIR)/pins.tcl

# Scan flops replace the plain ones ahead of placement. The chain is
# stitched once they are placed.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The routability mode diverges (GPL-0305) on the congested spine of an OR
# tree merge, so routing is judged by global routing instead.
export PLACE_DENSITY          = 0.40
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL        = $(TOP_FLOW_DIR)/place.tcl

# Repair aims at half the slew limit. The spine's nets run up to 200 um to a
# partition's pins, and at the full limit a grant bit reached partition 7
# from an unbuffered x1 flop with 325 ps of slew.
export SLEW_MARGIN            = 50

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The H-tree is built by hand ahead of the tree builder, and the spine's local
# trees are delayed by the partition's own insertion at SS (ps), midway
# between the shortest and longest rising clock tree paths of its slow view. A view
# without a clock tree gives none, and the partition tree's 220 ps budget
# stands in. The constraints are read again after the tree, under a name
# that the stage keeps.
PARTITION_TREE := $(shell awk '/timing_type : (min|max)_clock_tree_path/ {found = 1} \
                    found && /values/ {gsub(/[^0-9.]/, "", $$0); sum += $$0; count++; found = 0} \
                    count == 2 {exit} END {if (count == 2 && sum > 0) printf "%.1f", sum / 2}' \
                    $(PARTITION_VIEWS)/uop_queue_slow.lib 2>/dev/null)

export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export PARTITION_INSERTION    = $(or $(PARTITION_TREE),220)
export TOP_SDC                = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Decap goes in once global routing and its repairs are done.
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/detail_route.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
# The banks inside the partition have no layout.
export ADDITIONAL_GDS       = $(PARTITION_VIEWS)/uop_queue.gds
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
