EQ_DIR := build/fbc/equivalence
EQ_INPUTS := $(EQ_DIR)/in
EQ_LIBS := $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'in/lib/$(lib)')

comma := ,
space := $(eval) $(eval)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with hard-linked copies one folder below. The reference holds an x (findings.txt), hence
# golden_x dont_care. With three clocks the control rule is off, so glitches and crossings are
# left to the sign-off crossing check.
$(EQ_DIR)/passed: $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_INPUTS)/lib
	gatesyn ref --top fbc -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(EQ_INPUTS)/findings.txt \
	  -o $(EQ_INPUTS)/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' \
	  $(SYNTH_NETLIST) > $(EQ_INPUTS)/fbc.v
	! grep -q 'output.*scan_out' $(EQ_INPUTS)/fbc.v
	cp -l $(SYNTH_LIBS) $(EQ_INPUTS)/lib/
	cp -rl $(SYNTH_DIR)/stages $(EQ_INPUTS)/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/fbc.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'fbc'"; \
	  echo "verilog_design2_top: 'fbc'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(EQ_LIBS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_core', 'clk_disp', 'clk_fab']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.txt 2>&1; \
	  status=$$?; tail -5 run.txt; echo "eqcheck exit $$status"; test $$status -eq 0
	touch $@

.PHONY: equivalence
equivalence: $(EQ_DIR)/passed
