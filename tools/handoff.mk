# The set is written from the finish database unless HANDOFF_SOURCE names the
# folder of a later stage with its own fbc.odb, fbc.spef and fbc.gds.
# HANDOFF_SPEF can name another extraction of the same wires.
HANDOFF_SOURCE ?= $(FINISH_DIR)
HANDOFF_SPEF ?= $(HANDOFF_SOURCE)/fbc.spef
HANDOFF_DIR ?= $(LAYOUT_BUILD)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
# One layout serves both clk_core grades. The function mode has a set for each
# period, and the shift mode, whose constraints hold no clk_core period, one set
# for both.
HANDOFF_PERIODS := 909 1000
HANDOFF_FUNC_CASES := $(foreach period,$(HANDOFF_PERIODS),$(foreach corner,$(HANDOFF_CORNERS),func_$(corner)_$(period)))
HANDOFF_SHIFT_CASES := $(foreach corner,$(HANDOFF_CORNERS),shift_$(corner))
HANDOFF_CASES := $(HANDOFF_FUNC_CASES) $(HANDOFF_SHIFT_CASES)
# The sign-off helpers that the project's constraints source, hidden from the
# sessions that read the hand-off constraints
HANDOFF_HIDDEN ?= /opt/signoff
HANDOFF_SLACK_LIMIT ?= 1.0

HANDOFF_SDC := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/fbc_$(case).sdc)
HANDOFF_LIBERTY := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/fbc_$(case).lib)
HANDOFF_CHIP_SDC := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/fbc_$(case)_chip.sdc)
HANDOFF_CLOCKS := $(foreach period,$(HANDOFF_PERIODS),$(HANDOFF_DIR)/fbc_clocks_$(period).txt)
HANDOFF_REPORTS := $(foreach period,$(HANDOFF_PERIODS),$(HANDOFF_DIR)/fbc_views_$(period).txt)
HANDOFF_VIEWS := $(HANDOFF_DIR)/fbc.gds $(HANDOFF_DIR)/fbc.lef $(HANDOFF_LIBERTY) \
  $(HANDOFF_DIR)/fbc.v $(HANDOFF_DIR)/fbc_physical.v $(HANDOFF_DIR)/fbc.spef $(HANDOFF_SDC) \
  $(HANDOFF_CHIP_SDC) $(HANDOFF_CLOCKS) $(HANDOFF_REPORTS)
HANDOFF_SLACK := $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/port_slack_$(case).txt)
HANDOFF_INPUTS := $(HANDOFF_SOURCE)/fbc.odb $(HANDOFF_SPEF) constraints/fbc_func.sdc \
  constraints/fbc_shift.sdc $(LAYOUT_DESIGN)/setup.tcl flow/scripts/handoff.tcl \
  flow/scripts/handoff_sdc.tcl flow/scripts/port_slack.tcl flow/scripts/view_arcs.tcl \
  scripts/clock_report.tcl scripts/clock_insertion.tcl $(LAYOUT_LIBRARY)

comma := ,
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
period_of = $(word 3,$(subst _, ,$(1)))
# A function-mode session reads the period of its case, and a shift-mode one
# runs without the variable, so that a shift constraint that came to need it
# would stop the session.
period_env = $(if $(call period_of,$(1)),CORE_PERIOD_PS=$(call period_of,$(1)),env -u CORE_PERIOD_PS)

.PHONY: handoff handoff-sdc handoff-slack handoff-views handoff-clocks handoff-chip

$(FINISH_DIR)/fbc.odb: $(FINISH_DIR)/fbc.gds

# Each session sets its own period, so the stamp names both.
$(HANDOFF_WORK)/inputs.md5: override CORE_PERIOD_PS = $(HANDOFF_PERIODS)
$(HANDOFF_WORK)/inputs.md5: $(HANDOFF_INPUTS) layout-always
	$(call input_sums,$(HANDOFF_INPUTS))

# One router session for each run of a script, its log in the work folder
define handoff_session
	@mkdir -p $(HANDOFF_WORK)
	$(1) $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) $(2) > $(HANDOFF_WORK)/$(3).log 2>&1 \
	  || (rm -f $@; tail -20 $(HANDOFF_WORK)/$(3).log; false)
	@grep -E '^$(4)' $(HANDOFF_WORK)/$(3).log
endef

FINISH_ENV = LAYOUT_INPUT=$(abspath $(HANDOFF_SOURCE)/fbc.odb) LAYOUT_SPEF=$(abspath $(HANDOFF_SPEF))

# HAND-OFF CONSTRAINTS
# One file for each mode, corner and period, with the port budgets and the
# period resolved on the routed block, so that the file needs none of the
# sign-off helpers.
$(HANDOFF_SDC): $(HANDOFF_DIR)/fbc_%.sdc: $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,$(call period_env,$*) $(FINISH_ENV) HANDOFF_CORNER=$(call corner_of,$*) \
	  LAYOUT_SDC=$(abspath constraints/fbc_$(call mode_of,$*).sdc) HANDOFF_SDC_OUTPUT=$(abspath $@), \
	  flow/scripts/handoff_sdc.tcl,sdc_$*,handoff sdc: )

# The views' constraints: no driving cells, which the timing model would count
# into every arc, and a clock of its own on each clock pin
$(HANDOFF_WORK)/views_%.sdc: $(HANDOFF_DIR)/fbc_%.sdc scripts/views_sdc.py
	$(PYTHON) scripts/views_sdc.py --input $< --output $@

# TIMING VIEWS
# One router session for each mode, corner and period, and one without a
# corner for the abstract and the netlists
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/fbc_%.lib: $(HANDOFF_WORK)/views_%.sdc $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,$(call period_env,$*) $(FINISH_ENV) HANDOFF_VIEW=fbc_$* HANDOFF_CORNER=$(call corner_of,$*) \
	  LAYOUT_SDC=$(abspath $<) LAYOUT_OUTPUT=$(abspath $(HANDOFF_DIR)), \
	  flow/scripts/handoff.tcl,handoff_$*,handoff: )

$(HANDOFF_DIR)/fbc.lef: $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,$(FINISH_ENV) LAYOUT_OUTPUT=$(abspath $(HANDOFF_DIR)), \
	  flow/scripts/handoff.tcl,handoff_physical,handoff: )

$(HANDOFF_DIR)/fbc.v $(HANDOFF_DIR)/fbc_physical.v: $(HANDOFF_DIR)/fbc.lef

$(HANDOFF_DIR)/fbc.gds: $(HANDOFF_SOURCE)/fbc.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/fbc.spef: $(HANDOFF_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# PORT SLACKS
# Every port's setup and hold slack from the project's constraints on the
# routed database, and from the hand-off set alone: its netlist, SPEF and
# constraints, read where the sign-off helpers are hidden by a mount
# namespace. Both must agree within HANDOFF_SLACK_LIMIT ps.
$(HANDOFF_WORK)/slack_project_%.txt: $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,$(call period_env,$*) PORT_SLACK_CORNER=$(call corner_of,$*) \
	  PORT_SLACK_SDC=$(abspath constraints/fbc_$(call mode_of,$*).sdc) \
	  PORT_SLACK_DESIGN=$(abspath $(HANDOFF_SOURCE)/fbc.odb) PORT_SLACK_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  PORT_SLACK_OUTPUT=$(abspath $@),flow/scripts/port_slack.tcl,slack_project_$*,port slack: )

$(HANDOFF_WORK)/slack_handoff_%.txt: $(HANDOFF_DIR)/fbc_%.sdc $(HANDOFF_DIR)/fbc.v $(HANDOFF_DIR)/fbc.spef
	$(call handoff_session,$(call period_env,$*) PORT_SLACK_CORNER=$(call corner_of,$*) PORT_SLACK_SDC=$(abspath $<) \
	  PORT_SLACK_NETLIST=$(abspath $(HANDOFF_DIR)/fbc.v) PORT_SLACK_SPEF=$(abspath $(HANDOFF_DIR)/fbc.spef) \
	  PORT_SLACK_OUTPUT=$(abspath $@) PORT_SLACK_HIDDEN=$(HANDOFF_HIDDEN) \
	  unshare --mount --map-root-user sh -c \
	    'mount -t tmpfs -o ro$(comma)size=4k tmpfs $(HANDOFF_HIDDEN) && exec "$$0" "$$@"', \
	  flow/scripts/port_slack.tcl,slack_handoff_$*,port slack: )

$(HANDOFF_SLACK): $(HANDOFF_WORK)/port_slack_%.txt: $(HANDOFF_WORK)/slack_project_%.txt \
    $(HANDOFF_WORK)/slack_handoff_%.txt scripts/compare_port_slack.py
	$(PYTHON) scripts/compare_port_slack.py --project $< --handoff $(word 2,$^) \
	  --label "$(subst _, ,$*)" --limit $(HANDOFF_SLACK_LIMIT) --report $@ \
	  || (rm -f $@; false)

# VIEW ARCS AND EXCEPTIONS
# A sample of ports of every interface, timed on the routed block with the
# views' constraints, and then in a top that holds the view alone. The block
# session also lists each exception with the port paths it covers and the part
# of each bound that the block takes.
$(HANDOFF_WORK)/block_arcs_%.txt: $(HANDOFF_WORK)/views_%.sdc $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,$(call period_env,$*) $(FINISH_ENV) VIEW_ARCS_ROLE=block \
	  VIEW_ARCS_MODE=$(call mode_of,$*) VIEW_ARCS_CORNER=$(call corner_of,$*) VIEW_ARCS_SDC=$(abspath $<) \
	  VIEW_ARCS_OUTPUT=$(abspath $@) VIEW_ARCS_EXCEPTIONS=$(abspath $(HANDOFF_WORK)/exceptions_$*.txt), \
	  flow/scripts/view_arcs.tcl,block_arcs_$*,view arcs: )

# CHIP CONSTRAINTS
# The exceptions that a Liberty view cannot carry, for the chip to source next
# to the view of the same mode, corner and period
VIEW_ARCS_TOP = VIEW_ARCS_MODE=$(call mode_of,$*) VIEW_ARCS_CORNER=$(call corner_of,$*) \
  VIEW_ARCS_BLOCK=$(abspath $(HANDOFF_WORK)/block_arcs_$*.txt) VIEW_ARCS_LIBERTY=$(abspath $(HANDOFF_DIR)/fbc_$*.lib) \
  VIEW_ARCS_LEF=$(abspath $(HANDOFF_DIR)/fbc.lef) VIEW_ARCS_CHIP_SDC=$(abspath $(HANDOFF_DIR)/fbc_$*_chip.sdc)

$(HANDOFF_CHIP_SDC): $(HANDOFF_DIR)/fbc_%_chip.sdc: $(HANDOFF_WORK)/block_arcs_%.txt $(HANDOFF_DIR)/fbc_%.lib \
    $(HANDOFF_DIR)/fbc.lef
	$(call handoff_session,$(call period_env,$*) VIEW_ARCS_ROLE=chip $(VIEW_ARCS_TOP) \
	  VIEW_ARCS_OUTPUT=$(abspath $(HANDOFF_WORK)/chip_$*.txt),flow/scripts/view_arcs.tcl,chip_$*,view arcs: )

# The view is compared with the block on the sample, and then timed with its
# chip constraints on every port path of the exceptions.
$(HANDOFF_WORK)/view_arcs_%.txt: $(HANDOFF_WORK)/block_arcs_%.txt $(HANDOFF_DIR)/fbc_%.lib $(HANDOFF_DIR)/fbc.lef \
    $(HANDOFF_DIR)/fbc_%_chip.sdc
	$(call handoff_session,$(call period_env,$*) VIEW_ARCS_ROLE=view $(VIEW_ARCS_TOP) \
	  VIEW_ARCS_OUTPUT=$(abspath $@) VIEW_ARCS_CHIP_OUTPUT=$(abspath $(HANDOFF_WORK)/chip_check_$*.txt) \
	  VIEW_ARCS_LIMIT=$(HANDOFF_SLACK_LIMIT),flow/scripts/view_arcs.tcl,view_arcs_$*,view arcs: )

$(HANDOFF_REPORTS): $(HANDOFF_DIR)/fbc_views_%.txt: \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/view_arcs_func_$(corner)_%.txt) \
    $(foreach case,$(HANDOFF_SHIFT_CASES),$(HANDOFF_WORK)/view_arcs_$(case).txt)
	{ echo "Timing views of fbc with clk_core at $* ps against the routed block, written by make handoff"; \
	  echo "with flow/scripts/view_arcs.tcl. The shift-mode views serve both periods. Times in ps."; \
	  for case in func_ss_$* shift_ss; do echo; cat $(HANDOFF_WORK)/exceptions_$$case.txt; done; \
	  echo; head -1 $<; for file in $^; do tail -n +2 $$file; done; \
	  echo; echo "Port paths of the exceptions, timed on the block with nothing outside it and through each view"; \
	  echo "with its chip constraints and the chip's derates. Slack in ps, none where no check applies."; \
	  echo; head -1 $(HANDOFF_WORK)/chip_check_func_ss_$*.txt; \
	  for file in $(subst view_arcs_,chip_check_,$^); do tail -n +2 $$file; done; } > $@.part
	mv $@.part $@

# CLOCKS
# Each clock pin's insertion at one corner a session, from the pin without a
# driving cell as in the views, and the per-region clock report, at each period
$(HANDOFF_WORK)/insertion_%.txt: $(HANDOFF_WORK)/views_func_%.sdc $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,$(call period_env,func_$*) CLOCK_INSERTION_CORNER=$(word 1,$(subst _, ,$*)) \
	  CLOCK_INSERTION_DESIGN=$(abspath $(HANDOFF_SOURCE)/fbc.odb) CLOCK_INSERTION_SPEF=$(abspath $(HANDOFF_SPEF)) \
	  CLOCK_INSERTION_SDC=$(abspath $<) CLOCK_INSERTION_OUTPUT=$(abspath $@), \
	  scripts/clock_insertion.tcl,insertion_$*,clk_)

$(HANDOFF_WORK)/clock_report_%.txt: $(HANDOFF_WORK)/inputs.md5
	$(call handoff_session,CORE_PERIOD_PS=$* CLOCK_REPORT_DESIGN=$(abspath $(HANDOFF_SOURCE)/fbc.odb) \
	  CLOCK_REPORT_SPEF=$(abspath $(HANDOFF_SPEF)) LAYOUT_SDC=$(abspath constraints/fbc_func.sdc) \
	  LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) CLOCK_REPORT_OUTPUT=$(abspath $@), \
	  scripts/clock_report.tcl,clock_report_$*,clock report: )

$(HANDOFF_CLOCKS): $(HANDOFF_DIR)/fbc_clocks_%.txt: \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(corner)_%.txt) $(HANDOFF_WORK)/clock_report_%.txt
	{ echo "Clock insertion of fbc with clk_core at $* ps, written by make handoff with"; \
	  echo "scripts/clock_insertion.tcl and scripts/clock_report.tcl. Function mode, times in ps."; \
	  echo; echo "Insertion from each clock pin to its sinks, one corner a session. Min is the earliest and"; \
	  echo "max the latest arrival at a sink, mean the mean of each sink's arrival midway between early"; \
	  echo "and late, with the constraints' 5% derates and no driving cell at the pin."; echo; \
	  head -1 $<; for file in $(filter %.txt,$(filter-out %clock_report_$*.txt,$^)); do tail -n +2 $$file; done; \
	  echo; echo "The per-region report below is timed with the project's constraints, driving cells included."; \
	  echo; cat $(HANDOFF_WORK)/clock_report_$*.txt; } > $@.part
	mv $@.part $@

# READ-BACK
# The abstract and each mode's three timing views are read in one session, and
# each netlist in one of its own.
define check_handoff
	HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) LAYOUT_OUTPUT=$(abspath $(HANDOFF_WORK)) \
	$(if $(1),HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/$(1))) $(if $(2),HANDOFF_MODE=$(2)) HANDOFF_PERIOD=$(3) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/handoff_check.tcl \
	  > $(HANDOFF_WORK)/check_$(or $(basename $(1)),views_$(2)$(if $(3),_$(3))).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/check_$(or $(basename $(1)),views_$(2)$(if $(3),_$(3))).log; false)
	@grep -E '^(handoff check|clock |clk_)' $(HANDOFF_WORK)/check_$(or $(basename $(1)),views_$(2)$(if $(3),_$(3))).log

endef

# Working files that pattern rules make on the way are kept for inspection
.SECONDARY: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_WORK)/views_$(case).sdc \
  $(HANDOFF_WORK)/block_arcs_$(case).txt $(HANDOFF_WORK)/view_arcs_$(case).txt \
  $(HANDOFF_WORK)/slack_project_$(case).txt $(HANDOFF_WORK)/slack_handoff_$(case).txt) \
  $(foreach period,$(HANDOFF_PERIODS),$(HANDOFF_WORK)/clock_report_$(period).txt \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(corner)_$(period).txt))

handoff-sdc: $(HANDOFF_SDC)
handoff-slack: $(HANDOFF_SLACK)
handoff-chip: $(HANDOFF_CHIP_SDC)
handoff-views: $(HANDOFF_REPORTS)
handoff-clocks: $(HANDOFF_CLOCKS)

# Files of an earlier hand-off that this one no longer writes are removed, so
# that the folder holds the set and nothing else.
handoff: $(HANDOFF_VIEWS) $(HANDOFF_SLACK)
	$(foreach period,$(HANDOFF_PERIODS),$(call check_handoff,,func,$(period)))
	$(call check_handoff,,shift)
	$(call check_handoff,fbc.v)
	$(call check_handoff,fbc_physical.v)
	@for file in $(HANDOFF_DIR)/*; do \
	  case " $(HANDOFF_VIEWS) " in *" $$file "*) ;; *) if [ -f "$$file" ]; then rm -v "$$file"; fi;; esac; \
	done
	@cat $(HANDOFF_SLACK) | grep -E 'worst|FAIL|pass$$'
