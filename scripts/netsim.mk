BUILD ?= build/rinca_ufd
THREADS ?= 8
NETSIM ?= build/netsim
NETSIM_DB ?= $(BUILD)/final.odb
NETSIM_NETLIST = $(NETSIM)/$(basename $(notdir $(NETSIM_DB))).v

.PHONY: netsim-netlist scan-shift four-state

netsim-netlist: $(NETSIM_NETLIST)

$(NETSIM_NETLIST): $(NETSIM_DB) scripts/netsim.tcl flow/settings.tcl flow/load.tcl
	mkdir -p $(NETSIM)
	FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) NETSIM_DB=$(NETSIM_DB) NETSIM_NETLIST=$@ \
	  openroad -no_init -threads $(THREADS) -exit -log $(NETSIM)/netlist.log scripts/netsim.tcl

scan-shift: $(NETSIM_NETLIST) scripts/scan_shift.py scripts/netsim.py tb/gates/scan_shift_tb.sv
	python3 scripts/scan_shift.py $(NETSIM_NETLIST) --out $(NETSIM)/scan_shift --result $(NETSIM)/scan_shift.txt

four-state: $(NETSIM_NETLIST) scripts/four_state.py scripts/netsim.py tb/gates/four_state_tb.sv
	python3 scripts/four_state.py $(NETSIM_NETLIST) --out $(NETSIM)/four_state --result $(NETSIM)/four_state.txt
