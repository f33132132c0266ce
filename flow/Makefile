# ============================================================================
# Makefile -- physical flow of the partition and the top
# ============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR   := $(abspath $(FLOW_DIR)/..)

# Every tracked file gets back the date at which its content first appeared
# in this build tree before any rule is read. A fresh checkout then restarts
# only the stages whose inputs changed.
RESTAMP    := $(shell python3 $(FLOW_DIR)/restamp.py)
ifneq ($(.SHELLSTATUS),0)
$(error flow/restamp.py failed, so file dates cannot be trusted)
endif

FLOW_HOME  ?= /opt/orfs/flow
export FLOW_HOME

# DFFHQx4 has no scan twin. The platform sets this list itself, so it must
# come from make's command line to take effect.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Fill after routing is filler cells only. Decap is placed ahead of detailed
# routing (flow/decap.tcl), since decap added next to routed wires can break
# their spacing. The platform appends its decap cells to this list for each
# further threshold voltage, so it too comes from the command line.
fill_cells = $(foreach vt,$(1),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))

# ----------------------------------------------------------------------------
# Queue partition
# ----------------------------------------------------------------------------

QUEUE_WORK    := $(ROOT_DIR)/build/uop_queue
QUEUE_RESULTS := $(QUEUE_WORK)/results/asap7/uop_queue/base
QUEUE_ECO     := $(QUEUE_WORK)/results/asap7/uop_queue/eco
QUEUE_VIEWS   := $(QUEUE_WORK)/views
QUEUE_CORES   ?= 8
QUEUE_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                 DESIGN_CONFIG=$(FLOW_DIR)/uop_queue/config.mk \
                 WORK_HOME=$(QUEUE_WORK) NUM_CORES=$(QUEUE_CORES) \
                 DONT_USE_CELLS="$(DONT_USE)" FILL_CELLS="$(call fill_cells,L R SL)" $(ORFS_ARGS)

QUEUE_PLACE_HOOKS := $(addprefix $(FLOW_DIR)/uop_queue/,floorplan.tcl pins.tcl pdn.tcl global_place.tcl port_buffers.tcl place.tcl detail_place.tcl) \
                     $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl
QUEUE_CLOCK_HOOKS := $(addprefix $(FLOW_DIR)/uop_queue/,clock_tree.tcl clock_groups.tcl clock_repair.tcl)
QUEUE_ROUTE_HOOKS := $(FLOW_DIR)/uop_queue/detail_route.tcl $(FLOW_DIR)/decap.tcl

.PHONY: uop_queue-synth uop_queue-floorplan uop_queue-place uop_queue-gp uop_queue-cts \
        uop_queue-route uop_queue-final uop_queue-eco uop_queue-views uop_queue-clock-check uop_queue-spare-check \
        uop_queue-scan-check uop_queue-check uop_queue-floorplan-check uop_queue-early uop_queue-clean

# ORFS does not track its settings: a changed config.mk restarts the block,
# a changed placement hook restarts it after synthesis, a changed clock hook
# at the clock tree.
$(QUEUE_WORK)/config.stamp: $(FLOW_DIR)/uop_queue/config.mk
	rm -rf $(QUEUE_RESULTS) $(QUEUE_ECO)
	mkdir -p $(QUEUE_WORK)
	touch $@

$(QUEUE_WORK)/hooks.stamp: $(QUEUE_WORK)/config.stamp $(QUEUE_PLACE_HOOKS)
	rm -f $(QUEUE_RESULTS)/[2-6]_*
	rm -rf $(QUEUE_ECO)
	touch $@

$(QUEUE_WORK)/clock.stamp: $(QUEUE_WORK)/hooks.stamp $(QUEUE_CLOCK_HOOKS)
	rm -f $(QUEUE_RESULTS)/[4-6]_*
	rm -rf $(QUEUE_ECO)
	touch $@

$(QUEUE_WORK)/route.stamp: $(QUEUE_WORK)/clock.stamp $(QUEUE_ROUTE_HOOKS)
	rm -f $(QUEUE_RESULTS)/5_2_* $(QUEUE_RESULTS)/5_3_* $(QUEUE_RESULTS)/5_route* $(QUEUE_RESULTS)/6_*
	rm -rf $(QUEUE_ECO)
	touch $@

# Sign-off reads the synthesized netlist as 1_synth.v.
uop_queue-synth: $(QUEUE_WORK)/config.stamp
	$(QUEUE_ORFS) synth
	cp -p $(QUEUE_RESULTS)/1_2_yosys.v $(QUEUE_RESULTS)/1_synth.v

uop_queue-floorplan: uop_queue-synth $(QUEUE_WORK)/hooks.stamp
	$(QUEUE_ORFS) floorplan

uop_queue-place: uop_queue-synth $(QUEUE_WORK)/hooks.stamp
	$(QUEUE_ORFS) place

uop_queue-gp: uop_queue-synth $(QUEUE_WORK)/hooks.stamp
	$(QUEUE_ORFS) 3_3_place_gp

# Each stage leaves its database: 4_cts, 5_1_grt, 5_route, 6_final.
uop_queue-cts: uop_queue-synth $(QUEUE_WORK)/clock.stamp
	$(QUEUE_ORFS) cts

uop_queue-route: uop_queue-cts $(QUEUE_WORK)/route.stamp
	$(QUEUE_ORFS) route

uop_queue-final: uop_queue-route
	$(QUEUE_ORFS) finish

# Last setup and hold misses, repaired on the routed database into the eco
# variant, which then gets its own final report and GDS.
uop_queue-eco: uop_queue-final
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile $(QUEUE_ECO)/6_final.gds

# Hold is repaired to this margin (ps) at FF, which keeps the partition's
# hold inside the flat design above 0 (run record 2026-12-25-build-eddffb4
# gave +4.7 ps alone and in flat timing).
QUEUE_ECO_HOLD_MARGIN := 8
# Slew margin of the partition's ECO, percent of the 320 ps limit
QUEUE_ECO_SLEW_MARGIN := 10

$(QUEUE_ECO)/6_final.gds: $(QUEUE_RESULTS)/6_final.odb $(FLOW_DIR)/uop_queue/eco.tcl $(FLOW_DIR)/lib/eco_route.tcl
	rm -rf $(QUEUE_ECO)
	$(QUEUE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/uop_queue/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    ECO_ODB=$(QUEUE_RESULTS)/6_final.odb ECO_SDC=$(ROOT_DIR)/constraints/uop_queue.func.sdc \
	    ECO_RESULTS=$(QUEUE_ECO) ECO_HOLD_MARGIN=$(QUEUE_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(QUEUE_ECO_SLEW_MARGIN)
	$(QUEUE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(QUEUE_ECO)/6_1_fill.sdc $(QUEUE_ECO)/6_final.sdc

# Hand-off views, from the eco variant. Each Liberty view is written in a
# session with its corner alone, from the functional constraints without
# port drivers (WRITE_VIEWS), since the timing model would count the clock
# port's driver into every arc. write_timing_model leaves the derates out,
# so flow/views/check_arcs.tcl measures the setup and hold arcs with them,
# over the input transitions of VIEW_CHECK_SLEWS (ps), with the clock
# transition that the top delivers at the partition's clock pin, and writes
# each clock-to-output arc twice, from the latest and from the earliest
# arrivals, each in a mode of its own; the view's own side comes first:
# latest in the slow and typical views, earliest in the fast.
QUEUE_VIEW_CORNERS := slow typical fast
VIEW_CHECK_SLEWS   := 5 20 40 80 160 320

# Clock transition at the partition's clock pin (ps). The release 1.0 build
# gave 36 to 44 ps at SS and 28 to 36 ps at FF at the partitions' first clock
# buffer flat, with about 5 ps of that from the partition's own wire to it.
QUEUE_VIEW_CLOCK_SLEW_slow    := 35
QUEUE_VIEW_CLOCK_SLEW_typical := 30
QUEUE_VIEW_CLOCK_SLEW_fast    := 25
QUEUE_VIEW_OUTPUT_SIDE_slow    := max
QUEUE_VIEW_OUTPUT_SIDE_typical := max
QUEUE_VIEW_OUTPUT_SIDE_fast    := min

KIT_NLDM   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_GROUPS := AO_@_211120.lib.gz INVBUF_@_220122.lib.gz OA_@_211120.lib.gz SIMPLE_@_211120.lib.gz SEQ_@_220123.lib
corner_tag  = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
kit_libs    = $(foreach vt,RVT LVT SLVT,$(addprefix $(KIT_NLDM)/asap7sc7p5t_,$(subst @,$(vt)_$(call corner_tag,$(1))_nldm,$(KIT_GROUPS)))) \
              $(KIT_NLDM)/fakeregfile_64x64.lib

uop_queue-views: uop_queue-eco
	$(QUEUE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/uop_queue/check_ports.tcl \
	    RUN_LOG_NAME_STEM=6_check_ports CHECK_ODB=$(QUEUE_ECO)/6_final.odb
	rm -rf $(QUEUE_WORK)/views_work
	mkdir -p $(QUEUE_VIEWS) $(QUEUE_WORK)/views_work/new
	printf 'set ::clock_tree_built 1\nsource %s\n' $(ROOT_DIR)/constraints/uop_queue.func.sdc \
	    > $(QUEUE_WORK)/views_work/views.sdc
	for corner in $(QUEUE_VIEW_CORNERS); do \
	    case $$corner in \
	        slow) libs="$(call kit_libs,slow)"; slew=$(QUEUE_VIEW_CLOCK_SLEW_slow); side=$(QUEUE_VIEW_OUTPUT_SIDE_slow);; \
	        typical) libs="$(call kit_libs,typical)"; slew=$(QUEUE_VIEW_CLOCK_SLEW_typical); side=$(QUEUE_VIEW_OUTPUT_SIDE_typical);; \
	        fast) libs="$(call kit_libs,fast)"; slew=$(QUEUE_VIEW_CLOCK_SLEW_fast); side=$(QUEUE_VIEW_OUTPUT_SIDE_fast);; \
	    esac; \
	    $(FLOW_DIR)/views/session.sh $(QUEUE_WORK)/views_work/uop_queue_$$corner.lib.log \
	        env WRITE_VIEWS=1 VIEWS_LIBS="$$libs" VIEWS_ODB=$(QUEUE_ECO)/6_final.odb \
	        VIEWS_SPEF=$(QUEUE_ECO)/6_final.spef VIEWS_SDC=$(QUEUE_WORK)/views_work/views.sdc \
	        VIEWS_LIB=$(QUEUE_WORK)/views_work/new/uop_queue_$$corner.lib VIEWS_CLOCK_SLEW=$$slew \
	        VIEWS_OUTPUT_SIDE=$$side VIEWS_CHECK_SLEWS="$(VIEW_CHECK_SLEWS)" \
	        openroad -no_splash -threads $(QUEUE_CORES) -exit $(FLOW_DIR)/views/timing_model.tcl || exit 1; \
	done
	$(FLOW_DIR)/views/session.sh $(QUEUE_WORK)/views_work/uop_queue.lef.log \
	    env VIEWS_ODB=$(QUEUE_ECO)/6_final.odb VIEWS_LEF=$(QUEUE_WORK)/views_work/new/uop_queue.lef \
	    openroad -no_splash -threads $(QUEUE_CORES) -exit $(FLOW_DIR)/views/abstract.tcl
	cp $(QUEUE_ECO)/6_final.gds $(QUEUE_WORK)/views_work/new/uop_queue.gds
	cp $(QUEUE_ECO)/6_final.v $(QUEUE_WORK)/views_work/new/uop_queue.v
	cp $(QUEUE_ECO)/6_final.sdc $(QUEUE_WORK)/views_work/new/uop_queue.sdc
	cp $(QUEUE_ECO)/6_final.spef $(QUEUE_WORK)/views_work/new/uop_queue.spef
	cd $(QUEUE_WORK)/views_work/new && sha256sum $(QUEUE_ECO)/6_final.odb > source.sha256
	# A view replaces its copy only if its content changed, since the top's
	# flow restarts at synthesis on a newer date of any of them.
	for file in $(QUEUE_WORK)/views_work/new/*; do \
	    cmp -s $$file $(QUEUE_VIEWS)/$${file##*/} || cp $$file $(QUEUE_VIEWS)/ || exit 1; \
	done
	cd $(QUEUE_VIEWS) && for file in *; do \
	    test -e $(QUEUE_WORK)/views_work/new/$$file || rm -rf $$file || exit 1; \
	done

# Clock tree and cell-share targets at each corner, one session each
uop_queue-clock-check:
	for corner in slow typical fast; do \
	    $(QUEUE_ORFS) FLOW_VARIANT=eco CORNERS=$$corner run RUN_SCRIPT=$(FLOW_DIR)/report_clock.tcl \
	        RUN_LOG_NAME_STEM=6_clock_$$corner REPORT_ODB=$(or $(CHECK_ODB),$(QUEUE_ECO)/6_final.odb) \
	        REPORT_SDC=$(ROOT_DIR)/constraints/uop_queue.func.sdc REPORT_SPEF=$(QUEUE_ECO)/6_final.spef || exit 1; \
	done

# Spare clusters of the final database
uop_queue-spare-check:
	CHECK_ODB=$(or $(CHECK_ODB),$(QUEUE_ECO)/6_final.odb) openroad -no_splash -no_init -exit \
	    $(FLOW_DIR)/check_spares.tcl 2>&1 | tee $(QUEUE_WORK)/spare_check.log

# Scan shift through the chain of the final netlist
uop_queue-scan-check:
	$(FLOW_DIR)/scan_shift.sh $(or $(SCAN_NETLIST),$(QUEUE_ECO)/6_final.v) \
	    $(QUEUE_WORK)/reports/asap7/uop_queue/base/scan_chain.txt $(QUEUE_WORK)/scan_shift

# Constraints, macros and supplies of the globally placed partition
uop_queue-check: uop_queue-gp
	$(QUEUE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_placed.tcl RUN_LOG_NAME_STEM=3_3_check_placed \
	    CHECK_ODB=$(QUEUE_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(ROOT_DIR)/constraints/uop_queue.func.sdc

# Floorplan and scan targets of the placed partition
uop_queue-floorplan-check:
	$(QUEUE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan \
	    CHECK_ODB=$(or $(CHECK_ODB),$(QUEUE_RESULTS)/3_place.odb)

uop_queue-early: uop_queue-place
	cp $(QUEUE_RESULTS)/3_place.odb $(QUEUE_WORK)/early.odb

uop_queue-clean:
	rm -rf $(QUEUE_WORK)/results $(QUEUE_WORK)/logs $(QUEUE_WORK)/reports $(QUEUE_WORK)/objects $(QUEUE_VIEWS)
	rm -f $(QUEUE_WORK)/*.stamp

# ----------------------------------------------------------------------------
# Metal-only ECO of the partition
# ----------------------------------------------------------------------------
# A patch (METAL_PATCH, Tcl, a path from the project root) of connection
# edits through the spare cells is applied to the eco variant's database
# and routed into a variant of its own (METAL_VARIANT), with its own final
# report and GDS. The eco variant is taken as it stands and is never
# rebuilt here, since a patch names the nets of one database.
METAL_VARIANT ?= metal
metal_patch    = $(if $(filter /%,$(METAL_PATCH)),$(METAL_PATCH),$(ROOT_DIR)/$(METAL_PATCH))
QUEUE_METAL    = $(QUEUE_WORK)/results/asap7/uop_queue/$(METAL_VARIANT)

.PHONY: uop_queue-metal-eco uop_queue-metal-check

uop_queue-metal-eco:
	test -n "$(METAL_PATCH)" -a -f "$(metal_patch)" || { echo "uop_queue-metal-eco: no patch file '$(METAL_PATCH)'"; exit 1; }
	test -s $(QUEUE_ECO)/6_final.odb -a -s $(QUEUE_ECO)/6_final.spef -a -s $(QUEUE_ECO)/6_final.sdc || \
	    { echo "uop_queue-metal-eco: no eco variant in $(QUEUE_ECO)"; exit 1; }
	rm -rf $(QUEUE_METAL) $(QUEUE_WORK)/logs/asap7/uop_queue/$(METAL_VARIANT) \
	    $(QUEUE_WORK)/reports/asap7/uop_queue/$(METAL_VARIANT) $(QUEUE_WORK)/objects/asap7/uop_queue/$(METAL_VARIANT)
	$(QUEUE_ORFS) FLOW_VARIANT=$(METAL_VARIANT) run RUN_SCRIPT=$(FLOW_DIR)/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal \
	    METAL_ODB=$(QUEUE_ECO)/6_final.odb METAL_SPEF=$(QUEUE_ECO)/6_final.spef \
	    METAL_SDC=$(ROOT_DIR)/constraints/uop_queue.func.sdc METAL_PATCH=$(metal_patch)
	$(QUEUE_ORFS) FLOW_VARIANT=$(METAL_VARIANT) do-6_report do-gds
	cp $(QUEUE_METAL)/6_1_fill.sdc $(QUEUE_METAL)/6_final.sdc

uop_queue-metal-check:
	CHECK_SOURCE=$(QUEUE_ECO)/6_final.odb CHECK_ODB=$(or $(CHECK_ODB),$(QUEUE_METAL)/6_final.odb) \
	    METAL_PATCH=$(metal_patch) openroad -no_splash -no_init -threads $(QUEUE_CORES) -exit \
	    $(FLOW_DIR)/check_metal_only.tcl 2>&1 | tee $(QUEUE_WORK)/metal_check_$(METAL_VARIANT).log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci check-floorplan early-inputs

ci: uop_queue-check

check-floorplan: uop_queue-place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile uop_queue-floorplan-check
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile check-floorplan-faults

# The floorplan check on bad copies of the placed partition: a plain flop
# that is not a spare, and no spare cells. Each must fail with its fault.
FLOORPLAN_FAULTS := $(QUEUE_WORK)/floorplan_faults

.PHONY: check-floorplan-faults
check-floorplan-faults:
	rm -rf $(FLOORPLAN_FAULTS)
	mkdir -p $(FLOORPLAN_FAULTS)
	for case in plain_flop no_spares; do \
	    FAULT_IN=$(QUEUE_RESULTS)/3_place.odb FAULT_OUT=$(FLOORPLAN_FAULTS)/$$case.odb \
	        openroad -no_splash -no_init -exit $(ROOT_DIR)/tests/cases/$$case.tcl > $(FLOORPLAN_FAULTS)/$$case.make.log 2>&1 || exit 1; \
	    if $(QUEUE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_floorplan.tcl RUN_LOG_NAME_STEM=3_fault_$$case \
	           CHECK_ODB=$(FLOORPLAN_FAULTS)/$$case.odb > $(FLOORPLAN_FAULTS)/$$case.log 2>&1; then \
	        echo "FAIL check-floorplan-faults: check_floorplan passed on $$case"; exit 1; \
	    fi; \
	done
	grep -q "^FAULT stray_flop (DFFHQNx1_ASAP7_75t_R) is not a scan flop" $(FLOORPLAN_FAULTS)/plain_flop.log || \
	    { echo "FAIL check-floorplan-faults: no fault on the stray flop"; exit 1; }
	grep -q "^FAULT spares: no spare_\* cluster" $(FLOORPLAN_FAULTS)/no_spares.log || \
	    { echo "FAIL check-floorplan-faults: no fault on the missing spares"; exit 1; }
	echo "PASS check-floorplan-faults: check_floorplan failed on both bad copies"

# The metal-only ECO of the partition on its test patches. The good patch
# puts two spare inverters in series on one net and must route and pass the
# check. The bad one makes the same edit and resizes the register that the
# net feeds, and the check must fail it on that cell. The check must also
# fail without an ECO database.
METAL_TESTS := $(QUEUE_WORK)/metal_tests

.PHONY: check-metal-eco check-metal-faults
check-metal-eco:
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile uop_queue-metal-eco \
	    METAL_PATCH=tests/cases/metal_inverters.tcl METAL_VARIANT=metal_test
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile uop_queue-metal-check \
	    METAL_PATCH=tests/cases/metal_inverters.tcl METAL_VARIANT=metal_test
	echo "PASS check-metal-eco: the good patch routed and passed check_metal_only"

check-metal-faults:
	rm -rf $(METAL_TESTS)
	mkdir -p $(METAL_TESTS)
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile uop_queue-metal-eco \
	    METAL_PATCH=tests/cases/metal_resize.tcl METAL_VARIANT=metal_fault > $(METAL_TESTS)/resize.make.log 2>&1
	if $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile uop_queue-metal-check \
	       METAL_PATCH=tests/cases/metal_resize.tcl METAL_VARIANT=metal_fault > $(METAL_TESTS)/resize.log 2>&1; then \
	    echo "FAIL check-metal-faults: check_metal_only passed on the resized register"; exit 1; \
	fi
	grep -q "^FAULT master: " $(METAL_TESTS)/resize.log || \
	    { echo "FAIL check-metal-faults: no fault on the resized register"; exit 1; }
	if $(MAKE) --no-print-directory -f $(FLOW_DIR)/Makefile uop_queue-metal-check \
	       METAL_PATCH=tests/cases/metal_inverters.tcl METAL_VARIANT=metal_fault \
	       CHECK_ODB=$(METAL_TESTS)/absent.odb > $(METAL_TESTS)/absent.log 2>&1; then \
	    echo "FAIL check-metal-faults: check_metal_only passed without its database"; exit 1; \
	fi
	grep -q "^FAULT input: CHECK_ODB" $(METAL_TESTS)/absent.log || \
	    { echo "FAIL check-metal-faults: no fault on the missing database"; exit 1; }
	echo "PASS check-metal-faults: check_metal_only failed on the resized register and the missing database"

early-inputs: uop_queue-early $(if $(wildcard $(FLOW_DIR)/uop_merge/Makefile.inc),uop_merge-early)

# ----------------------------------------------------------------------------
# Layout picture of the whole unit
# ----------------------------------------------------------------------------
.PHONY: uop_merge-picture

PICTURE_GDS ?= $(TOP_ECO)/6_final.gds
PICTURE_DEF ?= $(QUEUE_ECO)/6_final.def
PICTURE_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
PICTURE_TOP ?= $(TOP_ECO)/6_final.def
PICTURE_PNG ?= $(TOP_WORK)/uop_merge.png

# The banks have no layout, so they are drawn from the partition DEF. Spare
# clusters are marked in red from both DEFs.
uop_merge-picture:
	python3 $(FLOW_DIR)/unit_image.py --gds $(PICTURE_GDS) --def $(PICTURE_DEF) --lef $(PICTURE_LEF) \
	    --top-def $(PICTURE_TOP) --width 1400 --png $(PICTURE_PNG)

# ----------------------------------------------------------------------------
# Windows covered by sampled drc runs
# ----------------------------------------------------------------------------
.PHONY: drc-coverage

BANK_LEF       := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
COVERAGE_LEVEL ?= uop_merge
COVERAGE_DEF   ?= $(if $(filter uop_queue,$(COVERAGE_LEVEL)),$(QUEUE_ECO),$(TOP_ECO))/6_final.def
COVERAGE_LEF   ?= $(if $(filter uop_queue,$(COVERAGE_LEVEL)),$(BANK_LEF),$(QUEUE_VIEWS)/uop_queue.lef)
COVERAGE_SEEDS ?= 0=$(ROOT_DIR)/build/signoff/$(COVERAGE_LEVEL)
COVERAGE_RST   ?= $(ROOT_DIR)/build/$(COVERAGE_LEVEL)_drc_coverage.rst

# Each further seed is a folder of signoff run --only drc --seed N --out FOLDER,
# given as N=FOLDER.
drc-coverage:
	python3 $(FLOW_DIR)/drc_coverage.py --def $(COVERAGE_DEF) --lef $(COVERAGE_LEF) --seed $(COVERAGE_SEEDS) \
	    --rst $(COVERAGE_RST)

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

-include $(FLOW_DIR)/uop_merge/Makefile.inc
