ENGINES ?= 4
THREADS ?= 8
CONFIG := signoff/rinca_ufd.toml
SIGNOFF_OUT := build/signoff

export TMPDIR := /tmp

.PHONY: all ci check-vectors function early model model-faults vectors signoff

all: place

include flow/flow.mk
include model/murphi/murphi.mk

# what CI runs at every landing
ci: check-vectors function place early floorplan-check

check-vectors:
	python3 model/gen_vectors.py --check

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: $(BUILD)/placed.odb
	signoff run $(CONFIG) --early $(BUILD)/placed.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

# protocol models, outside CI
model: murphi

model-faults: murphi-faults

vectors:
	python3 model/gen_vectors.py

signoff: place
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/full
