# ============================================================================
# Makefile -- the project's own target checks of both levels
# ============================================================================
# Each check fails on a missed target and on a missing or unreadable input.
# Run with -k to see every figure when one check fails. Paths given on the
# command line may be relative to the project root.

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT_DIR   := $(abspath $(CHECKS_DIR)/..)
OUT        := $(ROOT_DIR)/build/checks
FLOW_HOME  ?= /opt/orfs/flow
THREADS    ?= 2
export FLOW_HOME

root_path = $(if $(filter /%,$(1)),$(1),$(ROOT_DIR)/$(1))

# ----------------------------------------------------------------------------
# Inputs: the final files of both levels as sign-off writes them
# ----------------------------------------------------------------------------

TOP_SIGNOFF  ?= build/signoff/uop_merge
PART_SIGNOFF ?= build/signoff/uop_queue

TOP_NETLIST  ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF_SS  ?= $(TOP_SIGNOFF)/parasitics/SS.spef
TOP_SPEF_FF  ?= $(TOP_SIGNOFF)/parasitics/FF.spef
TOP_ODB      ?= $(TOP_SIGNOFF)/layout/final.odb
TOP_IR       ?= $(TOP_SIGNOFF)/ir

PART_NETLIST ?= $(PART_SIGNOFF)/layout/final.v
PART_SPEF_SS ?= $(PART_SIGNOFF)/parasitics/SS.spef
PART_SPEF_FF ?= $(PART_SIGNOFF)/parasitics/FF.spef
PART_ODB     ?= $(PART_SIGNOFF)/layout/final.odb
PART_IR      ?= $(PART_SIGNOFF)/ir

# The partition's Liberty views, as the top's sign-off run reads them
PART_VIEWS   ?= build/uop_queue/views
PART_LIB_SS  ?= $(PART_VIEWS)/uop_queue_slow.lib
PART_LIB_FF  ?= $(PART_VIEWS)/uop_queue_fast.lib

SDC_func     ?= constraints/uop_merge.func.sdc
SDC_shift    ?= constraints/uop_merge.shift.sdc
RTL_DIR      ?= rtl

.PHONY: all flat-timing clock-tree cell-share ir-sum latency four-state boundary-table \
        tap-hold-table partition-wells top-parasitics faults clean clock-sinks drc-windows

all: flat-timing clock-tree cell-share ir-sum latency four-state boundary-table tap-hold-table \
     partition-wells

# ----------------------------------------------------------------------------
# Flat timing, both modes at SS and FF, one session each
# ----------------------------------------------------------------------------

# sta reads both netlists, links the top and gives each partition copy the
# partition's SPEF under its instance path.
# The functional constraints hold scan_en low only under SIGNOFF_MODE.
flat_inputs = TOP_NETLIST=$(call root_path,$(TOP_NETLIST)) PART_NETLIST=$(call root_path,$(PART_NETLIST)) \
              TOP_SPEF=$(call root_path,$(TOP_SPEF_$(1))) PART_SPEF=$(call root_path,$(PART_SPEF_$(1))) \
              SEQ_LIB_DIR=$(SEQ_LIB_DIR) CHECK_CORNER=$(1) SIGNOFF_MODE=func

# Run-time copies of the kit's sequential views without the when condition
# of the clock gates' CLK to GCLK arc, under which OpenSTA passes no rising
# edge while SE is held at 1 (see flat_design.tcl)
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SEQ_LIB_DIR  = $(OUT)/liberty
SEQ_LIBS     = $(foreach vt,RVT LVT SLVT,$(foreach corner,SS FF,$(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
GATE_WHEN   := when : "(ENA) + (!ENA * SE)";

$(SEQ_LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	mkdir -p $(@D)
	grep -qF '$(GATE_WHEN)' $<
	grep -vF '$(GATE_WHEN)' $< > $@.part
	mv $@.part $@

# A target stem such as func-SS gives the mode and the corner
mode_of   = $(word 1,$(subst -, ,$(1)))
corner_of = $(word 2,$(subst -, ,$(1)))

flat-timing: flat-timing-func-SS flat-timing-func-FF flat-timing-shift-SS flat-timing-shift-FF

# The top with the partitions as their views is timed first, in a session
# of its own, and the flat session sets each class of boundary path against
# those figures.
flat-timing-%: $(SEQ_LIBS)
	mkdir -p $(OUT)/flat_timing
	rm -f $(OUT)/flat_timing/$*.views.tsv
	TOP_NETLIST=$(call root_path,$(TOP_NETLIST)) TOP_SPEF=$(call root_path,$(TOP_SPEF_$(call corner_of,$*))) \
	    SEQ_LIB_DIR=$(SEQ_LIB_DIR) PART_LIB=$(call root_path,$(PART_LIB_$(call corner_of,$*))) \
	    CHECK_CORNER=$(call corner_of,$*) SIGNOFF_MODE=$(call mode_of,$*) \
	    CHECK_SDC=$(call root_path,$(SDC_$(call mode_of,$*))) CHECK_VIEWS=$(OUT)/flat_timing/$*.views.tsv \
	    sta -no_splash -exit $(CHECKS_DIR)/views_timing.tcl 2>&1 | tee $(OUT)/flat_timing/$*.views.log
	$(call flat_inputs,$(call corner_of,$*)) SIGNOFF_MODE=$(call mode_of,$*) \
	    CHECK_SDC=$(call root_path,$(SDC_$(call mode_of,$*))) CHECK_VIEWS=$(OUT)/flat_timing/$*.views.tsv \
	    CHECK_REPORT=$(OUT)/flat_timing/$*.rpt \
	    sta -no_splash -exit $(CHECKS_DIR)/flat_timing.tcl 2>&1 | tee $(OUT)/flat_timing/$*.log

# ----------------------------------------------------------------------------
# Tap spread, insertion and skew at SS and FF
# ----------------------------------------------------------------------------

clock-tree: clock-tree-SS clock-tree-FF

clock-tree-%: $(SEQ_LIBS)
	mkdir -p $(OUT)/clock_tree
	$(call flat_inputs,$*) CHECK_SDC=$(call root_path,$(SDC_func)) CHECK_TAPS=$(OUT)/clock_tree/taps_$*.tsv \
	    sta -no_splash -exit $(CHECKS_DIR)/clock_tree.tcl 2>&1 | tee $(OUT)/clock_tree/$*.log

# Clock arrival at every sink with its last stage and leaf buffer, at SS
# and FF: a report for tracing skew, which judges nothing and is not part
# of all
clock-sinks: clock-sinks-SS clock-sinks-FF

clock-sinks-%: $(SEQ_LIBS)
	mkdir -p $(OUT)/clock_sinks
	$(call flat_inputs,$*) CHECK_SDC=$(call root_path,$(SDC_func)) CHECK_SINKS=$(OUT)/clock_sinks/sinks_$*.tsv \
	    sta -no_splash -exit $(CHECKS_DIR)/clock_sinks.tcl 2>&1 | tee $(OUT)/clock_sinks/$*.log

# ----------------------------------------------------------------------------
# Hold buffers, SLVT, utilization and channels
# ----------------------------------------------------------------------------

cell-share:
	mkdir -p $(OUT)/cell_share
	TOP_ODB=$(call root_path,$(TOP_ODB)) PART_ODB=$(call root_path,$(PART_ODB)) \
	    openroad -no_splash -no_init -threads $(THREADS) -exit $(CHECKS_DIR)/cell_share.tcl 2>&1 | tee $(OUT)/cell_share/cell_share.log

# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------

ir-sum:
	mkdir -p $(OUT)/ir_sum
	python3 $(CHECKS_DIR)/ir_sum.py --top $(call root_path,$(TOP_IR)) --partition $(call root_path,$(PART_IR)) \
	    2>&1 | tee $(OUT)/ir_sum/ir_sum.log

# ----------------------------------------------------------------------------
# Well taps inside the partition copies
# ----------------------------------------------------------------------------
# Stands in for the top's lvs wells item, which reports the partitions' own
# rows as untapped.

partition-wells:
	mkdir -p $(OUT)/partition_wells
	python3 $(CHECKS_DIR)/partition_wells.py --top $(call root_path,$(TOP_SIGNOFF)) \
	    --partition $(call root_path,$(PART_SIGNOFF)) 2>&1 | tee $(OUT)/partition_wells/partition_wells.log

# ----------------------------------------------------------------------------
# Queue read to rename port, and the four-state run after reset
# ----------------------------------------------------------------------------

# Icarus notes each always_comb with constant selects as "sorry"; the
# notes go to the compile log, and only a failed compile stops the check.
icarus = mkdir -p $(OUT)/$(1) && \
         iverilog -g2012 -o $(OUT)/$(1)/$(1).vvp -s $(1)_tb $(CHECKS_DIR)/$(1)_tb.sv $(CHECKS_DIR)/icg_model.v \
             $(call root_path,$(RTL_DIR))/*.sv $(ROOT_DIR)/models/fakeregfile_64x64.v > $(OUT)/$(1)/compile.log 2>&1 || \
             { grep -v "sorry: constant selects" $(OUT)/$(1)/compile.log; echo "FAIL $(1): compile failed"; exit 1; } && \
         vvp -n $(OUT)/$(1)/$(1).vvp | tee $(OUT)/$(1)/$(1).log && \
         grep -q "^PASS $(1):" $(OUT)/$(1)/$(1).log

latency:
	$(call icarus,latency)

four-state:
	$(call icarus,four_state)

# ----------------------------------------------------------------------------
# Table of tap arrivals and boundary hold slack at FF
# ----------------------------------------------------------------------------

# The tap arrivals are those that clock-tree wrote at SS and FF.
TAPS_DIR ?= $(OUT)/clock_tree

# With the default folder, the clock tree check must have written them first
# (make -j ran the two in either order).
boundary-table: $(SEQ_LIBS) $(if $(filter $(OUT)/clock_tree,$(TAPS_DIR)),clock-tree)
	mkdir -p $(OUT)/boundary_table
	$(call flat_inputs,FF) CHECK_SDC=$(call root_path,$(SDC_func)) CHECK_OUT=$(OUT)/boundary_table \
	    TAPS_SS=$(TAPS_DIR)/taps_SS.tsv TAPS_FF=$(TAPS_DIR)/taps_FF.tsv \
	    sta -no_splash -exit $(CHECKS_DIR)/boundary_table.tcl 2>&1 | tee $(OUT)/boundary_table/boundary_table.log

# ----------------------------------------------------------------------------
# Tap arrivals and boundary hold per class and copy, as a table
# ----------------------------------------------------------------------------

# Three flat sessions: taps at func SS, then hold, paths between partitions
# and taps at shift FF and func FF. The last one writes the table from the
# figures of all three.
TAP_HOLD_DIR  = $(OUT)/tap_hold_table
TAP_HOLD_RST ?= $(TAP_HOLD_DIR)/tap_hold_table.rst

tap-hold-table: $(SEQ_LIBS)
	mkdir -p $(TAP_HOLD_DIR)
	rm -f $(TAP_HOLD_DIR)/*.tsv
	$(call flat_inputs,SS) CHECK_SDC=$(call root_path,$(SDC_func)) CHECK_OUT=$(TAP_HOLD_DIR) \
	    sta -no_splash -exit $(CHECKS_DIR)/tap_hold_table.tcl 2>&1 | tee $(TAP_HOLD_DIR)/func-SS.log
	$(call flat_inputs,FF) SIGNOFF_MODE=shift CHECK_SDC=$(call root_path,$(SDC_shift)) CHECK_OUT=$(TAP_HOLD_DIR) \
	    sta -no_splash -exit $(CHECKS_DIR)/tap_hold_table.tcl 2>&1 | tee $(TAP_HOLD_DIR)/shift-FF.log
	$(call flat_inputs,FF) CHECK_SDC=$(call root_path,$(SDC_func)) CHECK_OUT=$(TAP_HOLD_DIR) \
	    TABLE_INPUTS="$(TAP_HOLD_DIR)/func-SS.tsv $(TAP_HOLD_DIR)/shift-FF.tsv" \
	    TABLE_RST=$(call root_path,$(TAP_HOLD_RST)) \
	    sta -no_splash -exit $(CHECKS_DIR)/tap_hold_table.tcl 2>&1 | tee $(TAP_HOLD_DIR)/func-FF.log

# ----------------------------------------------------------------------------
# Top before its sign-off run
# ----------------------------------------------------------------------------

# Netlist and SPEF of the top before its sign-off run, from its routed
# database by OpenRCX, or from an earlier one by estimate
# (TOP_DB_PARASITICS=global_routing or placement). Figures that rest on
# an estimate are estimates.
TOP_DB            ?= build/uop_merge/results/asap7/uop_merge/base/5_route.odb
TOP_DB_PARASITICS ?= extraction

top-parasitics:
	DB_ODB=$(call root_path,$(TOP_DB)) PARASITICS=$(TOP_DB_PARASITICS) \
	    OUT_NETLIST=$(OUT)/top_parasitics/uop_merge.v OUT_SPEF=$(OUT)/top_parasitics/uop_merge.spef \
	    openroad -no_splash -no_init -threads $(THREADS) -exit $(CHECKS_DIR)/netlist_from_db.tcl

# ----------------------------------------------------------------------------
# Flow DRC deck on windows that no drc seed drew
# ----------------------------------------------------------------------------
# Stands in for the sign-off drc on the windows that the coverage report of
# make -C flow drc-coverage lists as never drawn. DRC_SEEDS are the folders
# of the sampled runs (signoff run --only drc --seed N --out FOLDER); their
# markers give the stock rules.

PYTHON_EXE   ?= python3
DRC_LEVEL    ?= uop_queue
DRC_GDS      ?= build/$(DRC_LEVEL)/results/asap7/$(DRC_LEVEL)/eco/6_final.gds
DRC_COVERAGE ?= build/$(DRC_LEVEL)_drc_coverage.rst
DRC_SEEDS    ?= build/signoff/$(DRC_LEVEL)
DRC_WINDOWS  ?=
DRC_JOBS     ?= 2
DRC_OUT      ?= $(OUT)/drc_windows/$(DRC_LEVEL)
DRC_RST      ?= $(OUT)/drc_windows/$(DRC_LEVEL).rst

drc-windows:
	mkdir -p $(call root_path,$(DRC_OUT)) $(dir $(call root_path,$(DRC_RST)))
	$(PYTHON_EXE) $(CHECKS_DIR)/drc_windows.py --gds $(call root_path,$(DRC_GDS)) --top $(DRC_LEVEL) \
	    --coverage $(call root_path,$(DRC_COVERAGE)) --seed $(foreach seed,$(DRC_SEEDS),$(call root_path,$(seed))) \
	    --out $(call root_path,$(DRC_OUT)) --rst $(call root_path,$(DRC_RST)) --jobs $(DRC_JOBS) \
	    $(if $(DRC_WINDOWS),--window $(DRC_WINDOWS)) 2>&1 | tee $(call root_path,$(DRC_OUT))/drc_windows.log

# ----------------------------------------------------------------------------
# Bad inputs: each check must fail on its own
# ----------------------------------------------------------------------------

FAULT := $(OUT)/faults
CASES := $(ROOT_DIR)/tests/cases

# Runs a check on a bad input and passes only when the check fails.
expect_fail = if $(MAKE) --no-print-directory -f $(CHECKS_DIR)/Makefile $(1); then \
                  echo "FAIL $@: the check passed on a bad input"; exit 1; \
              else \
                  echo "PASS $@: the check failed on its bad input"; \
              fi

FAULTS := fault-missing-input fault-flat-timing fault-views fault-view-checks fault-view-arrivals fault-clock-tree fault-cell-share fault-ir-sum \
          fault-latency fault-four-state fault-boundary-table fault-tap-hold-table fault-partition-wells \
          fault-drc-windows

.PHONY: $(FAULTS)

faults: $(FAULTS)

# A partition SPEF that is not there
fault-missing-input:
	$(call expect_fail,flat-timing-func-SS PART_SPEF_SS=$(FAULT)/absent.spef OUT=$(FAULT)/out)

# The core clock at 600 ps
fault-flat-timing:
	mkdir -p $(FAULT)
	sed 's/^set core_period .*/set core_period 600.0/' $(call root_path,$(SDC_func)) > $(FAULT)/short_period.sdc
	grep -q "^set core_period 600.0" $(FAULT)/short_period.sdc
	$(call expect_fail,flat-timing-func-SS SDC_func=$(FAULT)/short_period.sdc OUT=$(FAULT)/out)
	grep -q "^FAIL flat_timing: [0-9]* setup and" $(FAULT)/out/flat_timing/func-SS.log || \
	    { echo "FAIL $@: the check did not fail on the setup violations"; exit 1; }

# A partition view that is not there
fault-views:
	$(call expect_fail,flat-timing-func-FF PART_LIB_FF=$(FAULT)/absent.lib OUT=$(FAULT)/out)

# A slow partition view whose setup arcs are 40 ps short, about what the
# derates added to the grant paths' checks
fault-view-checks:
	mkdir -p $(FAULT)
	awk '/timing_type :/ {setup = /setup_rising/} \
	     setup && /values\(/ {line = $$0; out = ""; \
	         while (match(line, /-?[0-9]+\.[0-9]+/)) { \
	             out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 40); \
	             line = substr(line, RSTART + RLENGTH) } \
	         $$0 = out line; changed++} \
	     {print} END {if (!changed) exit 1}' $(call root_path,$(PART_LIB_SS)) > $(FAULT)/short_checks.lib
	$(call expect_fail,flat-timing-func-SS PART_LIB_SS=$(FAULT)/short_checks.lib OUT=$(FAULT)/out)
	grep -q "^FAIL flat_timing: flat against views at func SS, grant setup" $(FAULT)/out/flat_timing/func-SS.log || \
	    { echo "FAIL $@: the check did not fail on the grant setup agreement"; exit 1; }

# A slow partition view with only its latest clock-to-output arcs, as the
# views were before the two modes: the SS hold of the rows reads 24.5 ps
# better through it than flat (release 1.0 build)
fault-view-arrivals:
	mkdir -p $(FAULT)
	awk -f $(CASES)/drop_earliest.awk $(call root_path,$(PART_LIB_SS)) > $(FAULT)/latest_only.lib
	$(call expect_fail,flat-timing-func-SS PART_LIB_SS=$(FAULT)/latest_only.lib OUT=$(FAULT)/out)
	grep -q "^FAIL flat_timing: flat against views at func SS, rows hold" $(FAULT)/out/flat_timing/func-SS.log || \
	    { echo "FAIL $@: the check did not fail on the rows' hold agreement"; exit 1; }

# 20 kohm into the tap of partition 5
fault-clock-tree:
	mkdir -p $(FAULT)
	awk -f $(CASES)/tap_resistance.awk $(call root_path,$(TOP_SPEF_SS)) > $(FAULT)/tap_resistance.spef
	$(call expect_fail,clock-tree-SS TOP_SPEF_SS=$(FAULT)/tap_resistance.spef OUT=$(FAULT)/out)

# A 14 um channel between partitions 2 and 3
fault-cell-share:
	mkdir -p $(FAULT)
	FAULT_IN=$(call root_path,$(TOP_ODB)) FAULT_OUT=$(FAULT)/wide_channel.odb \
	    openroad -no_splash -no_init -threads $(THREADS) -exit $(CASES)/wide_channel.tcl
	$(call expect_fail,cell-share TOP_ODB=$(FAULT)/wide_channel.odb OUT=$(FAULT)/out)

# IR reports whose top drop is over its share and whose sum is over 3%
fault-ir-sum:
	$(call expect_fail,ir-sum TOP_IR=$(CASES)/ir_over/uop_merge PART_IR=$(CASES)/ir_over/uop_queue OUT=$(FAULT)/out)

# An extra register stage ahead of the rename register
fault-latency:
	rm -rf $(FAULT)/rtl_latency
	mkdir -p $(FAULT)
	cp -r $(call root_path,$(RTL_DIR)) $(FAULT)/rtl_latency
	sed -i 's/^\(\s*\)assign {merged_valid, merged_tag, merged_uop} = chain\[4\];/\1logic [631:0] late_chain;\n\1always_ff @(posedge clk) late_chain <= chain[4];\n\1assign {merged_valid, merged_tag, merged_uop} = late_chain;/' \
	    $(FAULT)/rtl_latency/merge.sv
	grep -q "late_chain <= chain" $(FAULT)/rtl_latency/merge.sv
	$(call expect_fail,latency RTL_DIR=$(FAULT)/rtl_latency OUT=$(FAULT)/out)

# The decode credit counter without its reset
fault-four-state:
	rm -rf $(FAULT)/rtl_reset
	mkdir -p $(FAULT)
	cp -r $(call root_path,$(RTL_DIR)) $(FAULT)/rtl_reset
	sed -i "s/if (!reset_n) begin/if (1'b0) begin/" $(FAULT)/rtl_reset/queue_credit.sv
	grep -q "if (1'b0) begin" $(FAULT)/rtl_reset/queue_credit.sv
	$(call expect_fail,four-state RTL_DIR=$(FAULT)/rtl_reset OUT=$(FAULT)/out)

# 300 ps of hold uncertainty on the core clock
fault-boundary-table:
	mkdir -p $(FAULT)
	sed 's/^set_clock_uncertainty -hold   10 \[get_clocks clk\]/set_clock_uncertainty -hold 300 [get_clocks clk]/' \
	    $(call root_path,$(SDC_func)) > $(FAULT)/hold_uncertainty.sdc
	grep -q "^set_clock_uncertainty -hold 300" $(FAULT)/hold_uncertainty.sdc
	$(call expect_fail,boundary-table SDC_func=$(FAULT)/hold_uncertainty.sdc TAPS_DIR=$(TAPS_DIR) OUT=$(FAULT)/out)

# Figures of the SS session with their tap rows cut out
fault-tap-hold-table:
	mkdir -p $(FAULT)/tap_hold_cut
	test -s $(TAP_HOLD_DIR)/func-SS.tsv -a -s $(TAP_HOLD_DIR)/shift-FF.tsv
	grep -v "^tap" $(TAP_HOLD_DIR)/func-SS.tsv > $(FAULT)/tap_hold_cut/func-SS.tsv
	! grep -q "^tap" $(FAULT)/tap_hold_cut/func-SS.tsv
	if $(call flat_inputs,FF) CHECK_SDC=$(call root_path,$(SDC_func)) CHECK_OUT=$(FAULT)/tap_hold_cut \
	       TABLE_INPUTS="$(FAULT)/tap_hold_cut/func-SS.tsv $(TAP_HOLD_DIR)/shift-FF.tsv" \
	       TABLE_RST=$(FAULT)/tap_hold_cut/tap_hold_table.rst \
	       sta -no_splash -exit $(CHECKS_DIR)/tap_hold_table.tcl; then \
	    echo "FAIL $@: the check passed on a bad input"; exit 1; \
	else \
	    echo "PASS $@: the check failed on its bad input"; \
	fi

# An untapped well in the spine, among the places that the top's run lists
fault-partition-wells:
	rm -rf $(FAULT)/wells_top
	mkdir -p $(FAULT)/wells_top
	ln -s $(call root_path,$(TOP_SIGNOFF))/layout $(FAULT)/wells_top/layout
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	    item = [i for i in report["checks"]["lvs"]["items"] if i["name"] == "wells"][0]; \
	    count = int(re.match(r"(\d+)", item["text"]).group(1)) if item["status"] != "pass" else 0; \
	    item.update(status="fail", text=f"{count + 1} n-wells reach no tap (fill every row): 228.0,99.0 um"); \
	    json.dump(report, open(sys.argv[2], "w"))' \
	    $(call root_path,$(TOP_SIGNOFF))/report.json $(FAULT)/wells_top/report.json
	$(call expect_fail,partition-wells TOP_SIGNOFF=$(FAULT)/wells_top OUT=$(FAULT)/out)

# Coverage of seed 0 alone, for a build without other drc seeds
$(ROOT_DIR)/build/%_drc_coverage.rst:
	$(MAKE) --no-print-directory -C $(ROOT_DIR)/flow drc-coverage COVERAGE_LEVEL=$* COVERAGE_RST=$@

# A 10 nm M3 bar in the never-drawn window with the most signal wire. The
# check runs on that window alone.
fault-drc-windows: $(call root_path,$(DRC_COVERAGE))
	mkdir -p $(FAULT)
	$(PYTHON_EXE) $(CASES)/narrow_m3.py $(call root_path,$(DRC_GDS)) $(DRC_LEVEL) $(call root_path,$(DRC_COVERAGE)) \
	    $(FAULT)/narrow_m3.gds > $(FAULT)/narrow_m3.window
	grep -qx "[0-9]*,[0-9]*" $(FAULT)/narrow_m3.window
	$(call expect_fail,drc-windows DRC_GDS=$(FAULT)/narrow_m3.gds DRC_WINDOWS=$$(cat $(FAULT)/narrow_m3.window) \
	    DRC_OUT=$(FAULT)/out/drc_windows DRC_RST=$(FAULT)/out/drc_windows.rst)
	grep "^FAULT drc_windows: window $$(cat $(FAULT)/narrow_m3.window) M3.W.1 " $(FAULT)/out/drc_windows/drc_windows.log || \
	    { echo "FAIL $@: the check did not fail on the narrow M3 bar"; exit 1; }

clean:
	rm -rf $(OUT)/liberty $(OUT)/flat_timing $(OUT)/clock_tree $(OUT)/cell_share $(OUT)/ir_sum $(OUT)/latency \
	       $(OUT)/four_state $(OUT)/boundary_table $(OUT)/tap_hold_table $(OUT)/partition_wells \
	       $(OUT)/top_parasitics $(OUT)/drc_windows $(FAULT)
