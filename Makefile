ENGINES ?= 4
THREADS ?= 8
CONFIG := signoff/rinca_ufd.toml
SIGNOFF_OUT := build/signoff

export TMPDIR := /tmp

.PHONY: all ci check-vectors function early model model-faults vectors signoff

all: place

include flow/flow.mk
include scripts/netsim.mk
include scripts/targets.mk
include scripts/bus_plan.mk
include scripts/views.mk
include model/murphi/murphi.mk

# what CI runs at every landing
ci: check-vectors function place early floorplan-check

check-vectors:
	python3 model/gen_vectors.py --check

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/placed.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

# protocol models, outside CI
model: murphi

model-faults: murphi-faults

vectors:
	python3 model/gen_vectors.py

# the project's own checks and the full sign-off run; a miss of an own check passes only where
# signoff/pending lists its key. the own checks run first, because sign-off's [[fault]] entries plant
# their faults in the gate netlist and the target report that these checks write
OWN_CHECKS = scan-shift four-state targets
# --record after a change that moves the main figures, then commit runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/final.gds views $(BUILD)/bus_plan.rst
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  key=$$(echo $$check | tr - _); \
	  if $(MAKE) --no-print-directory $$check; then \
	    echo "own check $$check: pass"; \
	  elif [ $$check = targets ] && python3 scripts/listed_misses.py $(BUILD)/targets.rpt; then \
	    echo "own check $$check: every miss listed in signoff/pending"; \
	  elif [ $$check != targets ] && grep -q "^$$key " signoff/pending; then \
	    echo "own check $$check: miss, listed in signoff/pending"; \
	  else \
	    echo "own check $$check: miss, not listed"; status=1; \
	  fi; \
	done; \
	$(STAGE_TIME) signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	exit $$status
