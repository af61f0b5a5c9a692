.PHONY: views-commit lef-check liberty-check

VIEW_FILES = $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
LIBERTY_CHECK = $(BUILD)/liberty_check

# the views go in as built, head line and all, so that sign-off finds them equal to the next build.
# the netlist is not committed (the repository holds no netlists); like the gds and spef it stays a
# build product, with its checksum and size in the release record
views-commit: $(BUILD)/views/done
	mkdir -p views
	cp $(addprefix $(BUILD)/views/,$(VIEW_FILES)) views/

lef-check: $(BUILD)/views/done scripts/check_lef.py
	$(PYTHON_EXE) scripts/check_lef.py $(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN).gds

# at each corner the flat slice runs first, and the model's run compares its figures with it
liberty-check: $(BUILD)/views/done scripts/top_timing.tcl
	mkdir -p $(LIBERTY_CHECK)
	rm -f $(LIBERTY_CHECK)/*.txt
	@status=0; \
	for corner in ss ff; do \
	  for side in block model; do \
	    TOP_SIDE=$$side TOP_CORNER=$$corner TOP_OUT=$(LIBERTY_CHECK) $(FLOW_ENV) \
	      $(OPENROAD) -log $(LIBERTY_CHECK)/$${side}_$$corner.log scripts/top_timing.tcl || status=1; \
	  done; \
	done; \
	exit $$status
