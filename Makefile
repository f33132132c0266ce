# ============================================================================
# Makefile -- build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
CORES      ?= 8
SIGNOFF    ?= signoff
CI_OUT     := build/ci

.PHONY: test bench mutants model early flow-ci check-floorplan signoff levels checks clean

# CI test command
test: bench flow-ci check-floorplan early

# RTL bench, lock and design rules
bench:
	$(SIGNOFF) run signoff/uop_merge.toml -j $(CORES) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Mutants and coverage
mutants:
	$(SIGNOFF) run signoff/uop_merge.toml -j $(CORES) --only mutants --out $(CI_OUT)/mutants

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Partition flow through global placement
flow-ci:
	$(MAKE) -C flow ci

check-floorplan:
	$(MAKE) -C flow check-floorplan

# Constraints and taps before routing
early:
	$(MAKE) -C flow early-inputs
	$(SIGNOFF) run signoff/uop_queue.toml -j $(CORES) --early build/uop_queue/early.odb --out $(CI_OUT)/early_uop_queue
	$(SIGNOFF) run signoff/uop_merge.toml -j $(CORES) --early build/uop_merge/early.v --out $(CI_OUT)/early_uop_merge

# Whole rebuild and sign-off of both levels, then the project's own checks
signoff: levels
	$(SIGNOFF) run signoff/uop_queue.toml -j $(CORES)
	$(SIGNOFF) run signoff/uop_merge.toml -j $(CORES)
	$(MAKE) -k -C checks all

levels:
	$(MAKE) -C flow uop_queue-views uop_queue-scan-check uop_queue-clock-check
	$(MAKE) -C flow uop_merge-eco uop_merge-tap-check uop_merge-scan-check

checks:
	$(MAKE) -k -C checks all

clean:
	rm -rf build/*
