# ============================================================================
# Makefile -- build, test and sign-off entry points
# ============================================================================

SHELL      := /bin/bash
CORES      ?= 8
SIGNOFF    ?= signoff
# Extra arguments of the two levels' sign-off runs, such as --record for a
# release build whose figures are then committed
SIGNOFF_ARGS ?=
CI_OUT     := build/ci

.PHONY: test bench mutants model early flow-ci check-floorplan signoff levels queue-level top-level \
        queue-signoff top-signoff views checks clean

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

# Whole rebuild and sign-off of both levels, then the project's own checks.
# The partition's sign-off runs beside the top's flow, and the top's waits
# for it, since it reads the partition's verdict. The flow's own targets are
# serial, so each sub-make gets -j1.
signoff:
	$(MAKE) -j2 top-signoff
	$(MAKE) -j4 -k -C checks all THREADS=2

levels: top-level

queue-level:
	$(MAKE) -j1 -C flow uop_queue-views uop_queue-scan-check uop_queue-clock-check uop_queue-spare-check

top-level: queue-level
	$(MAKE) -j1 -C flow uop_merge-eco uop_merge-tap-check uop_merge-scan-check uop_merge-spare-check

queue-signoff: queue-level
	$(SIGNOFF) run signoff/uop_queue.toml -j $(CORES) $(SIGNOFF_ARGS)

top-signoff: top-level queue-signoff
	$(SIGNOFF) run signoff/uop_merge.toml -j $(CORES) $(SIGNOFF_ARGS)

# Hand-off views of both levels from their final databases, with manifest
views:
	$(MAKE) -C flow/views views

checks:
	$(MAKE) -k -C checks all

clean:
	rm -rf build/*
