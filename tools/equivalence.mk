EQ_DIR := build/fbc/equivalence
EQ_LIBS := $(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'in/lib/$(lib)')

LAYOUT_BUILD ?= build/fbc
PLACED_ODB := $(LAYOUT_BUILD)/place/fbc.odb
PLACED_NETLIST := $(LAYOUT_BUILD)/place/fbc.v
EQ_PLACED_DIR := $(LAYOUT_BUILD)/equivalence-placed

comma := ,
space := $(eval) $(eval)

# REFERENCE AND JOB
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with hard-linked copies one folder below. The reference holds an x (findings.txt), hence
# golden_x dont_care. With three clocks the control rule is off, so glitches and crossings are
# left to the sign-off crossing check.
define equivalence_inputs
	rm -rf $(1)
	mkdir -p $(1)/in/lib
	gatesyn ref --top fbc -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --remove-port scan_out --findings $(1)/in/findings.txt \
	  -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp -l $(SYNTH_LIBS) $(1)/in/lib/
	cp -rl $(SYNTH_DIR)/stages $(1)/in/stages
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
	} > $(1)/job.yaml
endef

# Only exit 0 passes. A difference (1) or no answer (2) prints the points that failed or stayed
# open.
define run_equivalence
	cd $$(realpath $(1)) && eqcheck --config job.yaml > run.txt 2>&1; \
	  status=$$?; sed -n 's/^.*\[eqcheck\] \(Verdict\|Found difference\|diagnosis\)/\1/p' run.txt; \
	  echo "eqcheck exit $$status"; test $$status -eq 0
endef

# SYNTHESIZED NETLIST
$(EQ_DIR)/passed: $(SYNTH_NETLIST)
	$(call equivalence_inputs,$(EQ_DIR))
	sed -e 's/, scan_out);$$/);/' -e 's/^  output \[15:0\] scan_out;$$/  wire [15:0] scan_out;/' \
	  $(SYNTH_NETLIST) > $(EQ_DIR)/in/fbc.v
	! grep -q 'output.*scan_out' $(EQ_DIR)/in/fbc.v
	$(call run_equivalence,$(EQ_DIR))
	touch $@

# PLACED NETLIST
# The placed netlist carries the stitched chains, lockup latches, repair buffers and taps. The
# copy loses scan_out and the taps, which have no Liberty view. The lockup latches stay, because
# with scan_en at 0 they feed nothing that is compared.
$(PLACED_NETLIST): $(PLACED_ODB)

define layout_netlist_equivalence
	$(call equivalence_inputs,$(2))
	awk '/^ (TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* [^ ]+ *\(\);$$/ {next} \
	  $$0 == "    scan_out," {next} \
	  $$0 == "    scan_out);" {sub(/,$$/, ");", held); next} \
	  /^ output \[[0-9]+:0\] scan_out;$$/ {sub(/output/, "wire")} \
	  {if (NR > 1) print held; held = $$0} \
	  END {print held}' $(1) > $(2)/in/fbc.v
	! grep -Eq '^ *(output.* scan_out;|scan_out[,)]|(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]* )' $(2)/in/fbc.v
	$(call run_equivalence,$(2))
endef

$(EQ_PLACED_DIR)/passed: $(PLACED_ODB) $(PLACED_NETLIST) $(SYNTH_NETLIST)
	test $(PLACED_NETLIST) -nt $(PLACED_ODB) || { echo "$(PLACED_NETLIST) is missing or older than the placed design"; exit 1; }
	$(call layout_netlist_equivalence,$(PLACED_NETLIST),$(EQ_PLACED_DIR))
	touch $@

# FINAL NETLIST
# The finish stage writes its netlist beside its database, fill and taps included.
FINAL_NETLIST := $(LAYOUT_BUILD)/finish/fbc.v
EQ_FINAL_DIR := $(LAYOUT_BUILD)/equivalence-final

$(EQ_FINAL_DIR)/passed: $(FINAL_NETLIST) $(SYNTH_NETLIST)
	$(call layout_netlist_equivalence,$(FINAL_NETLIST),$(EQ_FINAL_DIR))
	touch $@

.PHONY: equivalence equivalence-placed equivalence-final
equivalence: $(EQ_DIR)/passed
equivalence-placed: $(EQ_PLACED_DIR)/passed
equivalence-final: $(EQ_FINAL_DIR)/passed
