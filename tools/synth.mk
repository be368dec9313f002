SYNTH_DIR ?= build/fbc/synth
SYNTH_NETLIST := $(SYNTH_DIR)/fbc.v
LIB_DIR := build/fbc/lib
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib
SYNTH_LIBS := $(addprefix $(LIB_DIR)/,$(CELL_LIBS) $(MACRO_LIBS))

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS := $(RTL_FILES) constraints/fbc_func.sdc tools/synth.tcl

# Run-time copies of the kit's Liberty, unpacked
$(LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

$(LIB_DIR)/%.lib: $(PLATFORM_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# The stamp changes only when an input's content, LANES or the tool changes, so that dates alone
# never cause a new run. It is written to a file of its own and renamed into place, so that the
# sub-makes of make signoff can check it at once.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(SYNTH_INPUTS); echo "LANES=$(LANES) CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; gatesyn --version; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_LIBS)
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_DIR=$(SYNTH_DIR) LIB_DIR=$(LIB_DIR) LANES=$(LANES) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(SYNTH_DIR)/synth.log || true

.PHONY: synth FORCE
synth: $(SYNTH_NETLIST)

FORCE:
