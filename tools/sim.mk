SIM_DIR := build/tb/sim
SIM_SEED ?= 1
SIM_TEST ?= workload
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_DESIGN_FILES = python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
SIM_BENCH_FILES = python3 -c 'import json; files = json.load(open("design.json"))["bench"]["files"]; \
  print("\n".join(f for f in files if f != "tb/fbc_bench_pkg.sv"))'

.PHONY: reset-x-check sim-bench

# FOUR-STATE RESET CHECK
# The bench package goes ahead of the macro models that use it. The kit's cell models run with
# -nospecify, because their timing checks are not part of the check.

reset-x-check:
	@command -v poppy > /dev/null || { echo "RESET X FAIL poppy is not installed"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@{ $(SIM_DESIGN_FILES); echo tb/fbc_bench_pkg.sv; ls tb/models/*.sv; echo $(SIM_CELLS); \
	  echo tb/reset_x_check.sv; } > $(SIM_DIR)/reset_x.f
	poppy sim -f $(SIM_DIR)/reset_x.f --top reset_x_check --seed $(SIM_SEED) \
	  --timescale 1ns/1ps -nospecify > $(SIM_DIR)/reset_x.log 2>&1 \
	  || { cat $(SIM_DIR)/reset_x.log; exit 1; }
	@cat $(SIM_DIR)/reset_x.log
	@! grep -Eiq '^(poppy: )?(error|fatal)' $(SIM_DIR)/reset_x.log
	@grep -qx 'RESET X PASS' $(SIM_DIR)/reset_x.log

# FOUR-STATE BENCH RUN
# One run of the top-level bench, for example make sim-bench SIM_TEST=reset_core.

sim-bench:
	@mkdir -p $(SIM_DIR)
	@{ echo tb/fbc_bench_pkg.sv; $(SIM_DESIGN_FILES); ls tb/models/*.sv; echo $(SIM_CELLS); \
	  $(SIM_BENCH_FILES); } > $(SIM_DIR)/bench.f
	poppy sim -f $(SIM_DIR)/bench.f --top fbc_tb --seed $(SIM_SEED) --timescale 1ns/1ps -nospecify \
	  +test=$(SIM_TEST) +period_ns=1.0 > $(SIM_DIR)/bench_$(SIM_TEST).log 2>&1 \
	  || { tail -20 $(SIM_DIR)/bench_$(SIM_TEST).log; exit 1; }
	@tail -1 $(SIM_DIR)/bench_$(SIM_TEST).log
	@test "$$(tail -1 $(SIM_DIR)/bench_$(SIM_TEST).log)" = "BENCH PASS"
