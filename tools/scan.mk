SCAN_NETLIST ?= $(or $(LAYOUT_BUILD),build/fbc)/place/fbc.v
SCAN_DIR ?= build/scan/shift
SCAN_SEED ?= 1
SCAN_TIMEOUT ?= 600
SCAN_THREADS ?= $(or $(THREADS),4)
SCAN_PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: scan-shift

# SCAN SHIFT SIMULATION
# The chains are traced from the netlist first, and the bench then shifts patterns through all of
# them in four states. Placement is not started from here, so a missing netlist fails. A later
# netlist, such as the routed one, is given as SCAN_NETLIST.

scan-shift:
	@command -v poppy > /dev/null || { echo "SCAN SHIFT FAIL poppy is not installed"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/shift.log
	@python3 scripts/scan_shift.py trace --netlist $(SCAN_NETLIST) --cells $(SCAN_PLATFORM)/verilog/stdcell \
	  --lef $(SCAN_PLATFORM)/lef --bench tb/scan_shift_tb.sv --out $(SCAN_DIR)
	@timeout $(SCAN_TIMEOUT) poppy sim -f $(SCAN_DIR)/shift.f --top scan_shift_tb --seed $(SCAN_SEED) \
	  --threads $(SCAN_THREADS) --timescale 1ns/1ps -nospecify > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	  grep -Eiq '^(poppy: )?(error|fatal)' $(SCAN_DIR)/shift.log && status=1; \
	  grep -E '^chain [0-9]+ shift' $(SCAN_DIR)/shift.log | head -20; \
	  python3 scripts/scan_shift.py verdict --chains $(SCAN_DIR)/chains.json --log $(SCAN_DIR)/shift.log \
	    --status $$status
