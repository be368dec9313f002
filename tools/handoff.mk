HANDOFF_DIR := $(LAYOUT_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_SDC := $(HANDOFF_WORK)/fbc_func_views.sdc

HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fbc_$(corner).lib)
HANDOFF_VIEWS := $(HANDOFF_DIR)/fbc.gds $(HANDOFF_DIR)/fbc.lef $(HANDOFF_LIBERTY) \
  $(HANDOFF_DIR)/fbc.v $(HANDOFF_DIR)/fbc_physical.v $(HANDOFF_DIR)/fbc.spef \
  $(HANDOFF_DIR)/fbc_func.sdc $(HANDOFF_DIR)/fbc_shift.sdc
HANDOFF_INPUTS := $(FINISH_DIR)/fbc.odb $(FINISH_DIR)/fbc.spef $(LAYOUT_SDC) \
  flow/scripts/handoff.tcl $(LAYOUT_LIBRARY)

.PHONY: handoff

$(FINISH_DIR)/fbc.odb: $(FINISH_DIR)/fbc.gds

$(HANDOFF_WORK)/inputs.md5: $(HANDOFF_INPUTS) layout-always
	$(call input_sums,$(HANDOFF_INPUTS))

# The views' SDC is the functional one without set_driving_cell, which the
# timing model would add to every arc from the clock port. It is derived at run
# time so that the mode keeps one source.
$(HANDOFF_SDC): $(LAYOUT_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# One router session for each corner, and one without a corner for the abstract
# and the netlists
define run_handoff
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER=$(1) LAYOUT_INPUT=$(abspath $(FINISH_DIR)/fbc.odb) \
	LAYOUT_SPEF=$(abspath $(FINISH_DIR)/fbc.spef) LAYOUT_SDC=$(abspath $(HANDOFF_SDC)) \
	LAYOUT_OUTPUT=$(abspath $(HANDOFF_DIR)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/handoff.tcl \
	  > $(HANDOFF_WORK)/handoff_$(or $(1),physical).log 2>&1 \
	  || (rm -f $@; tail -20 $(HANDOFF_WORK)/handoff_$(or $(1),physical).log; false)
	@grep -E '^handoff: ' $(HANDOFF_WORK)/handoff_$(or $(1),physical).log
endef

$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/fbc_%.lib: $(HANDOFF_WORK)/inputs.md5 $(HANDOFF_SDC)
	$(call run_handoff,$*)

$(HANDOFF_DIR)/fbc.lef: $(HANDOFF_WORK)/inputs.md5
	$(call run_handoff,)

$(HANDOFF_DIR)/fbc.v $(HANDOFF_DIR)/fbc_physical.v: $(HANDOFF_DIR)/fbc.lef

$(HANDOFF_DIR)/fbc.gds $(HANDOFF_DIR)/fbc.spef: $(HANDOFF_DIR)/%: $(FINISH_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fbc_func.sdc $(HANDOFF_DIR)/fbc_shift.sdc: $(HANDOFF_DIR)/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

# READ-BACK
# The abstract and the three timing views are read in one session, and each
# netlist in one of its own.
define check_handoff
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) LAYOUT_OUTPUT=$(abspath $(HANDOFF_WORK)) \
	$(if $(1),HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(1))) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/handoff_check.tcl \
	  > $(HANDOFF_WORK)/check_$(or $(basename $(1)),views).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/check_$(or $(basename $(1)),views).log; false)
	@grep -E '^(handoff check|clock |clk_)' $(HANDOFF_WORK)/check_$(or $(basename $(1)),views).log
endef

handoff: $(HANDOFF_VIEWS)
	$(call check_handoff,)
	$(call check_handoff,fbc.v)
	$(call check_handoff,fbc_physical.v)
