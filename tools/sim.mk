SIM_DIR := build/tb/sim
RESET_X_SEED ?= 1
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# FOUR-STATE RESET CHECK
# The file list follows design.json, with the bench package ahead of the macro models that use it.
# The kit's cell models need -nospecify, because their timing checks are not part of the check.

.PHONY: reset-x-check
reset-x-check:
	@command -v poppy > /dev/null || { echo "RESET X FAIL poppy is not installed"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@{ python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'; \
	  echo tb/fbc_bench_pkg.sv; ls tb/models/*.sv; echo $(SIM_CELLS); echo tb/reset_x_check.sv; } \
	  > $(SIM_DIR)/reset_x.f
	poppy sim -f $(SIM_DIR)/reset_x.f --top reset_x_check --seed $(RESET_X_SEED) \
	  --timescale 1ns/1ps -nospecify > $(SIM_DIR)/reset_x.log 2>&1 \
	  || { cat $(SIM_DIR)/reset_x.log; exit 1; }
	@cat $(SIM_DIR)/reset_x.log
	@! grep -Eiq '^(poppy: )?(error|fatal)' $(SIM_DIR)/reset_x.log
	@grep -qx 'RESET X PASS' $(SIM_DIR)/reset_x.log
