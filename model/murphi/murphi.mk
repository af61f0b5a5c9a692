murphi_saved_goal := $(.DEFAULT_GOAL)

MURPHI_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 2
MURPHI_TIMEOUT ?= 300
RUMUR ?= rumur
MURPHI_CC ?= cc
MURPHI_PYTHON ?= python3

MURPHI_MODELS := bank_messages bank_pipeline
MURPHI_FAULTS := bank_messages_rank bank_messages_stale bank_pipeline_forward bank_pipeline_stall

murphi_check = $(MURPHI_PYTHON) $(MURPHI_DIR)/check_run.py --timeout $(MURPHI_TIMEOUT)

.PHONY: murphi murphi-faults

murphi: $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS))
	@status=0; \
	for model in $(MURPHI_MODELS); do \
	  $(murphi_check) $(MURPHI_BUILD)/$$model || status=1; \
	done; \
	exit $$status

murphi-faults: $(addprefix $(MURPHI_BUILD)/,$(MURPHI_FAULTS))
	@status=0; \
	$(murphi_check) --expect 'parent graph acyclic' $(MURPHI_BUILD)/bank_messages_rank || status=1; \
	$(murphi_check) --expect 'parity conserved' $(MURPHI_BUILD)/bank_messages_stale || status=1; \
	$(murphi_check) --expect 'result equals the atomic reference' $(MURPHI_BUILD)/bank_pipeline_forward || status=1; \
	$(murphi_check) --expect 'sram read and write at one edge' $(MURPHI_BUILD)/bank_pipeline_stall || status=1; \
	exit $$status

# model variants
# the fault variants run on one thread, so that the first counterexample is a
# shortest one and the same property fails on every run
define murphi_variant
$(MURPHI_BUILD)/$(1).m: $(MURPHI_DIR)/$(2).m $(MURPHI_DIR)/murphi.mk
	@mkdir -p $$(@D)
	sed 's/^  FAULT: 0;/  FAULT: $(3);/' $$< > $$@.tmp
	grep -qx '  FAULT: $(3);' $$@.tmp
	mv $$@.tmp $$@

$(MURPHI_BUILD)/$(1).c: murphi_threads := $(4)
endef

$(eval $(call murphi_variant,bank_messages,bank_messages,0,$(MURPHI_THREADS)))
$(eval $(call murphi_variant,bank_messages_rank,bank_messages,1,1))
$(eval $(call murphi_variant,bank_messages_stale,bank_messages,2,1))
$(eval $(call murphi_variant,bank_pipeline,bank_pipeline,0,$(MURPHI_THREADS)))
$(eval $(call murphi_variant,bank_pipeline_forward,bank_pipeline,1,1))
$(eval $(call murphi_variant,bank_pipeline_stall,bank_pipeline,2,1))

murphi_all := $(addprefix $(MURPHI_BUILD)/,$(MURPHI_MODELS) $(MURPHI_FAULTS))

$(murphi_all:%=%.c): %.c: %.m
	@command -v $(RUMUR) >/dev/null || { echo "murphi: $(RUMUR) not found (Debian package rumur)" >&2; exit 1; }
	$(RUMUR) --quiet --threads $(murphi_threads) --deadlock-detection stuck --output-format machine-readable --output $@ $<

$(murphi_all): %: %.c
	$(MURPHI_CC) -O2 -mcx16 -o $@ $< -lpthread

.DEFAULT_GOAL := $(murphi_saved_goal)
