LAYOUT_DESIGN ?= flow/fbc
LAYOUT_BUILD ?= build/fbc
LAYOUT_NETLIST ?= $(LAYOUT_BUILD)/synth/fbc.v
LAYOUT_SDC ?= constraints/fbc_func.sdc
LAYOUT_THREADS ?= 8
ROUTE_THREADS ?= $(LAYOUT_THREADS)
LAYOUT_PICTURE ?= doc/images/fbc_placed.png
ROUTED_PICTURE ?= doc/images/fbc_routed.png
REGIONS_PICTURE ?= doc/images/fbc_routed_regions.png
LAYPNR ?= laypnr
PYTHON ?= python3
PYTHON_EXE ?= python3

LAYOUT_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))
FLOORPLAN_DIR := $(LAYOUT_BUILD)/floorplan
PLACE_DIR := $(LAYOUT_BUILD)/place
CTS_DIR := $(LAYOUT_BUILD)/cts
ROUTE_DIR := $(LAYOUT_BUILD)/route
FINISH_DIR := $(LAYOUT_BUILD)/finish
# Early sign-off judges the placed layout, with its taps.
EARLY_INPUT ?= $(PLACE_DIR)/fbc.def

FLOORPLAN_INPUTS := $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  $(LAYOUT_DESIGN)/floorplan.tcl flow/scripts/floorplan.tcl $(LAYOUT_LIBRARY)
PLACE_INPUTS := $(FLOORPLAN_DIR)/fbc.odb $(LAYOUT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  flow/scripts/place.tcl $(LAYOUT_LIBRARY)
CTS_INPUTS := $(PLACE_DIR)/fbc.odb $(LAYOUT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  $(LAYOUT_DESIGN)/clock.tcl flow/scripts/cts.tcl $(LAYOUT_LIBRARY)
ROUTE_INPUTS := $(CTS_DIR)/fbc.odb $(LAYOUT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  flow/scripts/route.tcl $(LAYOUT_LIBRARY)
SHIFT_SDC ?= constraints/fbc_shift.sdc
HOLD_DIR := $(LAYOUT_BUILD)/hold
HOLD_INPUTS := $(ROUTE_DIR)/fbc.odb $(ROUTE_DIR)/fbc.spef $(LAYOUT_SDC) $(SHIFT_SDC) \
  $(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_DESIGN)/hold.tcl flow/scripts/hold.tcl $(LAYOUT_LIBRARY)

VT_SWAP_DIR := $(LAYOUT_BUILD)/vt_swap
VT_SWAP_INPUTS := $(HOLD_DIR)/fbc.odb $(HOLD_DIR)/fbc.spef $(LAYOUT_SDC) $(SHIFT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  $(LAYOUT_DESIGN)/vt_swap.tcl flow/scripts/vt_swap.tcl flow/scripts/vt_swap_shift.tcl $(LAYOUT_LIBRARY)

FINISH_SOURCE := $(VT_SWAP_DIR)
FINISH_INPUTS := $(FINISH_SOURCE)/fbc.odb $(LAYOUT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  flow/scripts/finish.tcl $(LAYOUT_LIBRARY)

# A stage runs again only when the content of its inputs or the tool's version
# changes: each stage depends on a list of checksums that is rewritten only when
# a line differs. The list is written to a file of its own and renamed into
# place, so that the sub-makes of make signoff can check one stage at once.
define input_sums
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { md5sum $(1); echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; $(LAYPNR) -version; } > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; fi
endef

define run_laypnr
	LAYOUT_INPUT=$(abspath $(1)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) LAYOUT_OUTPUT=$(abspath $(@D)) \
	  $(LAYPNR) -exit -no_init -threads $(or $(3),$(LAYOUT_THREADS)) flow/scripts/$(2).tcl \
	  > $(@D)/$(2).log 2>&1 || (rm -f $(@D)/inputs.md5; tail -20 $(@D)/$(2).log; false)
	@grep -E '^$(2): ' $(@D)/$(2).log
endef

.PHONY: floorplan place cts route hold finish clock-report signoff signoff-start layout-check picture \
  picture-routed picture-regions layout-always awready-hold

floorplan: $(FLOORPLAN_DIR)/fbc.odb
place: $(PLACE_DIR)/fbc.odb
cts: $(CTS_DIR)/fbc.odb
route: $(ROUTE_DIR)/fbc.odb
hold: $(HOLD_DIR)/fbc.odb
finish: $(FINISH_DIR)/fbc.gds

$(FLOORPLAN_DIR)/inputs.md5: $(FLOORPLAN_INPUTS) layout-always
	$(call input_sums,$(FLOORPLAN_INPUTS))

$(FLOORPLAN_DIR)/fbc.odb: $(FLOORPLAN_DIR)/inputs.md5
	$(call run_laypnr,$(LAYOUT_NETLIST),floorplan)

$(PLACE_DIR)/inputs.md5: $(PLACE_INPUTS) layout-always
	$(call input_sums,$(PLACE_INPUTS))

$(PLACE_DIR)/fbc.odb: $(PLACE_DIR)/inputs.md5
	$(call run_laypnr,$(FLOORPLAN_DIR)/fbc.odb,place)

$(PLACE_DIR)/fbc.def: $(PLACE_DIR)/fbc.odb

$(CTS_DIR)/inputs.md5: $(CTS_INPUTS) layout-always
	$(call input_sums,$(CTS_INPUTS))

$(CTS_DIR)/fbc.odb: $(CTS_DIR)/inputs.md5
	$(call run_laypnr,$(PLACE_DIR)/fbc.odb,cts)

$(ROUTE_DIR)/inputs.md5: $(ROUTE_INPUTS) layout-always
	$(call input_sums,$(ROUTE_INPUTS))

$(ROUTE_DIR)/fbc.odb: $(ROUTE_DIR)/inputs.md5
	$(call run_laypnr,$(CTS_DIR)/fbc.odb,route,$(ROUTE_THREADS))

# GLOBAL ROUTES ONLY
# A trial build stops after the route stage's repair on global routes, whose
# database the route stage writes to global/.
$(ROUTE_DIR)/global/fbc.odb: $(ROUTE_DIR)/inputs.md5
	@mkdir -p $(@D)
	ROUTE_GLOBAL_ONLY=1 LAYOUT_INPUT=$(abspath $(CTS_DIR)/fbc.odb) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) LAYOUT_OUTPUT=$(abspath $(ROUTE_DIR)) \
	  $(LAYPNR) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/route.tcl \
	  > $(ROUTE_DIR)/route_global.log 2>&1 || (tail -20 $(ROUTE_DIR)/route_global.log; false)
	@grep -E '^route: ' $(ROUTE_DIR)/route_global.log

# HOLD
# Hold is repaired on the routed layout, in a session for each mode: the shift
# mode first, on the route stage's extraction, then the function mode on the
# shift session's. Each session runs laypnr's routed repair (hooks/routed_repair.tcl).
HOLD_SHIFT_DIR := $(HOLD_DIR)/shift
ROUTED_REPAIR_HOOK := $(abspath tools/hooks/routed_repair.tcl)

$(HOLD_DIR)/inputs.md5: $(HOLD_INPUTS) tools/hooks/routed_repair.tcl layout-always
	$(call input_sums,$(HOLD_INPUTS) tools/hooks/routed_repair.tcl)

$(HOLD_SHIFT_DIR)/fbc.odb: $(HOLD_DIR)/inputs.md5
	@mkdir -p $(@D)
	HOLD_MODE=shift HOLD_SPEF=$(abspath $(ROUTE_DIR)/fbc.spef) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
	LAYOUT_INPUT=$(abspath $(ROUTE_DIR)/fbc.odb) LAYOUT_SDC=$(abspath $(SHIFT_SDC)) \
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) LAYOUT_OUTPUT=$(abspath $(@D)) \
	  $(LAYPNR) -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/hold.tcl \
	  > $(@D)/hold.log 2>&1 || (rm -f $(HOLD_DIR)/inputs.md5; tail -20 $(@D)/hold.log; false)
	@grep -E '^hold: ' $(@D)/hold.log

$(HOLD_DIR)/fbc.odb: $(HOLD_SHIFT_DIR)/fbc.odb
	HOLD_MODE=func HOLD_SPEF=$(abspath $(HOLD_SHIFT_DIR)/fbc.spef) ROUTED_REPAIR_HOOK=$(ROUTED_REPAIR_HOOK) \
	  $(call run_laypnr,$(HOLD_SHIFT_DIR)/fbc.odb,hold,$(ROUTE_THREADS))

$(HOLD_DIR)/fbc.def $(HOLD_DIR)/fbc.spef: $(HOLD_DIR)/fbc.odb

# THRESHOLD-VOLTAGE RECOVERY
# Cells of the routed layout go to a higher threshold voltage where the slack
# allows, timed in function mode on the hold stage's extraction; a session with
# the shift constraints then checks the shift-mode ends of the result. No cell
# moves and no wire changes.
$(VT_SWAP_DIR)/inputs.md5: $(VT_SWAP_INPUTS) layout-always
	$(call input_sums,$(VT_SWAP_INPUTS))

$(VT_SWAP_DIR)/fbc.odb: $(VT_SWAP_DIR)/inputs.md5
	VT_SWAP_SPEF=$(abspath $(HOLD_DIR)/fbc.spef) \
	  $(call run_laypnr,$(HOLD_DIR)/fbc.odb,vt_swap)
	LAYOUT_INPUT=$(abspath $@) LAYOUT_SDC=$(abspath $(SHIFT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	VT_SWAP_SPEF=$(abspath $(HOLD_DIR)/fbc.spef) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/vt_swap_shift.tcl \
	  > $(VT_SWAP_DIR)/vt_swap_shift.log 2>&1 || (rm -f $(VT_SWAP_DIR)/inputs.md5 $@; tail -20 $(VT_SWAP_DIR)/vt_swap_shift.log; false)
	@grep -E '^vt_swap_shift: ' $(VT_SWAP_DIR)/vt_swap_shift.log

.PHONY: vt-swap
vt-swap: $(VT_SWAP_DIR)/fbc.odb
$(ROUTE_DIR)/fbc.spef $(ROUTE_DIR)/fbc.def: $(ROUTE_DIR)/fbc.odb

$(FINISH_DIR)/inputs.md5: $(FINISH_INPUTS) layout-always
	$(call input_sums,$(FINISH_INPUTS))

# The final stage writes the filled database, its DEF and the SPEF, and
# KLayout merges the cells' layouts into the GDS. The macros have no layout
# and stay empty.
GDS_PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(GDS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(GDS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(GDS_PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,R L SL,$(GDS_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT ?= klayout

$(FINISH_DIR)/fbc.gds: $(FINISH_DIR)/inputs.md5 scripts/merge_gds.py
	$(call run_laypnr,$(FINISH_SOURCE)/fbc.odb,finish)
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(FINISH_DIR)/fbc.def \
	  -rd lyt=$(GDS_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd empty='^fake' -rd out=$(FINISH_DIR)/fbc.part.gds > $(FINISH_DIR)/merge_gds.log 2>&1 \
	  || (tail -20 $(FINISH_DIR)/merge_gds.log; false)
	mv $(FINISH_DIR)/fbc.part.gds $@
	@tail -1 $(FINISH_DIR)/merge_gds.log

$(FINISH_DIR)/fbc.def $(FINISH_DIR)/fbc.spef $(FINISH_DIR)/fbc.v: $(FINISH_DIR)/fbc.gds

define newline


endef

# SIGN-OFF EXTRACTION
# Sign-off's own extraction of the final layout (one set of RC rules serves every
# corner), for the clock report, the hand-off views and the correlation with the
# flow's extraction
SIGNOFF_CONFIG ?= signoff/fbc.toml
GRADE_CONFIG ?= signoff/fbc_1100.toml
SIGNOFF_SPEF_DIR := $(LAYOUT_BUILD)/signoff
SIGNOFF_SPEF := $(SIGNOFF_SPEF_DIR)/parasitics/SS.spef

$(SIGNOFF_SPEF): $(FINISH_DIR)/fbc.gds
	signoff run $(GRADE_CONFIG) --only parasitics --out $(SIGNOFF_SPEF_DIR) > $(LAYOUT_BUILD)/signoff.log 2>&1 \
	  || (tail -20 $(LAYOUT_BUILD)/signoff.log; false)
	@grep -E '^(PASS|FAIL|N/A) +parasitics' $(LAYOUT_BUILD)/signoff.log
	test -s $@

# CLOCK REPORT
# Per region at SS, TT and FF on sign-off's extraction, at each clk_core period:
# the gate enables' slack depends on it.
CLOCK_PERIODS := 909 1000
CLOCK_REPORTS := $(foreach period,$(CLOCK_PERIODS),$(FINISH_DIR)/clock_report_$(period).txt)

$(FINISH_DIR)/clock_report_%.txt: $(SIGNOFF_SPEF) scripts/clock_report.tcl $(LAYOUT_SDC)
	CORE_PERIOD_PS=$* CLOCK_REPORT_DESIGN=$(abspath $(FINISH_DIR)/fbc.odb) CLOCK_REPORT_SPEF=$(abspath $(SIGNOFF_SPEF)) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	CLOCK_REPORT_OUTPUT=$(abspath $@).part \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_report.tcl \
	  > $(FINISH_DIR)/clock_report_$*.log 2>&1 || (tail -20 $(FINISH_DIR)/clock_report_$*.log; false)
	mv $@.part $@

.PHONY: clock-report
clock-report: $(CLOCK_REPORTS)
	@for file in $^; do echo "== $$file"; cat $$file; done

# SIGN-OFF
# Release 2.0 is one layout, built with clk_core at 909 ps and signed off twice:
# by the grade's configuration at 909 ps and by signoff/fbc.toml at 1000 ps. Each
# whole run reads the synthesized netlist, the final DEF and the GDS, and the
# project's own checks follow even when it fails: the clock report at both
# periods, the idle-power ratio at both periods, the layout check, the scan shift
# and equivalence of the final netlist, the four-state reset check and the
# crossing proof on the RTL, the correlation of the flow's extraction with
# sign-off's, and the hand-off views at both periods.
#
# A whole run takes most of the cores and much of the memory, so each waits for
# the lock; runs with --only write folders of their own and go beside it. The
# sub-makes on a whole run's line are named through SIGNOFF_MAKE, not $(MAKE), so
# that make -n prints the run instead of starting it.
SIGNOFF_LOCK := build/signoff.lock
WHOLE_SIGNOFF = flock $(SIGNOFF_LOCK) signoff run
# Options of each whole run, for example --record, or --release for a release
# (the two don't go together)
SIGNOFF_909_FLAGS ?=
SIGNOFF_1000_FLAGS ?=
SIGNOFF_MAKE = $(MAKE) -j1 --no-print-directory
FINAL_NETLIST := $(FINISH_DIR)/fbc.v

.PHONY: signoff signoff-grade signoff-1000 signoff-checks signoff-checks-rtl layout-check \
  picture-routed picture-regions picture layout-always

signoff-grade: $(FINISH_DIR)/fbc.gds $(SYNTH_NETLIST)
	$(WHOLE_SIGNOFF) $(GRADE_CONFIG) $(SIGNOFF_909_FLAGS)

signoff-1000: $(FINISH_DIR)/fbc.gds $(SYNTH_NETLIST)
	$(WHOLE_SIGNOFF) $(SIGNOFF_CONFIG) $(SIGNOFF_1000_FLAGS)

signoff-checks-rtl:
	$(MAKE) -k reset-x-check crossing-proof crossing-proof-check

signoff-checks:
	$(MAKE) -k clock-report idle-power idle-power-grade layout-check layout-check-final scan-shift \
	  equivalence equivalence-placed equivalence-final correlation SCAN_NETLIST=$(FINAL_NETLIST)

# PARTS OF MAKE SIGNOFF
# make signoff builds and judges release 2.0 in parts that go side by side where
# one needs nothing of another:
#
#   layout     build | extraction
#   sign-off         | 909 ps whole run | 1000 ps whole run
#   checks     RTL   | checks           | hand-off views
#
# A part waits for those that write its inputs, and runs only when they passed.
# One whole run holds the lock at a time, and the extraction (six timing sessions
# of about 2.3 GB) goes before the first. The checks run with
# SIGNOFF_CHECK_THREADS. Each part writes its log and status to build/make_signoff
# (tools/signoff_part.sh), and make signoff ends with their table and fails when
# a part failed or did not run.
SIGNOFF_PARTS_DIR := build/make_signoff
SIGNOFF_PARTS := build rtl-checks extraction signoff-909 signoff-1000 checks handoff
SIGNOFF_CHECK_THREADS ?= 4
SIGNOFF_PART = sh tools/signoff_part.sh run $(SIGNOFF_PARTS_DIR) $(@:signoff-part-%=%)
SIGNOFF_CHECKS = $(SIGNOFF_MAKE) -k THREADS=$(SIGNOFF_CHECK_THREADS) LAYOUT_THREADS=$(SIGNOFF_CHECK_THREADS)

.PHONY: signoff-parts $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff:
	rm -rf $(SIGNOFF_PARTS_DIR)
	mkdir -p $(SIGNOFF_PARTS_DIR)
	date +%s > $(SIGNOFF_PARTS_DIR)/start
	-$(MAKE) --no-print-directory -j$(words $(SIGNOFF_PARTS)) signoff-parts
	@sh tools/signoff_part.sh table $(SIGNOFF_PARTS_DIR) $(SIGNOFF_PARTS)

signoff-parts: $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff-part-build:
	@$(SIGNOFF_PART) - $(SIGNOFF_MAKE) $(FINISH_DIR)/fbc.gds $(SYNTH_NETLIST) $(PLACE_DIR)/fbc.odb

signoff-part-rtl-checks:
	@$(SIGNOFF_PART) - $(SIGNOFF_CHECKS) signoff-checks-rtl

signoff-part-extraction: signoff-part-build
	@$(SIGNOFF_PART) build $(SIGNOFF_MAKE) $(SIGNOFF_SPEF)

signoff-part-signoff-909: signoff-part-build signoff-part-extraction
	@$(SIGNOFF_PART) build $(WHOLE_SIGNOFF) $(GRADE_CONFIG) $(SIGNOFF_909_FLAGS)

signoff-part-signoff-1000: signoff-part-signoff-909
	@$(SIGNOFF_PART) build $(WHOLE_SIGNOFF) $(SIGNOFF_CONFIG) $(SIGNOFF_1000_FLAGS)

signoff-part-checks: signoff-part-extraction signoff-part-rtl-checks
	@$(SIGNOFF_PART) extraction $(SIGNOFF_CHECKS) signoff-checks

signoff-part-handoff: signoff-part-checks
	@$(SIGNOFF_PART) extraction $(SIGNOFF_MAKE) handoff HANDOFF_SPEF=$(SIGNOFF_SPEF)

# LAYOUT CHECKS
layout-check: $(PLACE_DIR)/fbc.def
	$(PYTHON) scripts/check_layout.py --def $(PLACE_DIR)/fbc.def --flow $(LAYOUT_DESIGN)

layout-check-final: $(FINISH_DIR)/fbc.def
	$(PYTHON) scripts/check_layout.py --def $(FINISH_DIR)/fbc.def --flow $(LAYOUT_DESIGN)

# CORRELATION
# The worst ends of each clock at SS, and the worst hold ends at FF, on the flow's
# extraction and on sign-off's of the same layout, in the layout tool's timer.
# Each reading takes the ends that the other named too, so that both files hold
# every end of the table (scripts/correlation_table.py).
CORRELATION_DIR := $(LAYOUT_BUILD)/correlation

define correlation_run
	CORE_PERIOD_PS=909 CORRELATION_CHECK=$(1) CORRELATION_DESIGN=$(abspath $(FINISH_DIR)/fbc.odb) \
	CORRELATION_SPEF=$(abspath $(3)) CORRELATION_COUNT=100 CORRELATION_OUTPUT=$(abspath $(CORRELATION_DIR))/$(1)_$(2).txt \
	CORRELATION_ENDS=$(abspath $(CORRELATION_DIR))/$(1)_$(4).txt \
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/correlation.tcl \
	  > $(CORRELATION_DIR)/$(1)_$(2).log 2>&1 || (tail -20 $(CORRELATION_DIR)/$(1)_$(2).log; false)
endef

.PHONY: correlation
correlation: $(FINISH_DIR)/fbc.spef $(SIGNOFF_SPEF) scripts/correlation.tcl scripts/correlation_table.py
	rm -rf $(CORRELATION_DIR)
	@mkdir -p $(CORRELATION_DIR)
	$(foreach check,setup hold,\
	  $(call correlation_run,$(check),flow,$(FINISH_DIR)/fbc.spef,signoff)$(newline)\
	  $(call correlation_run,$(check),signoff,$(SIGNOFF_SPEF),flow)$(newline)\
	  $(call correlation_run,$(check),flow,$(FINISH_DIR)/fbc.spef,signoff)$(newline)\
	  $(PYTHON) scripts/correlation_table.py $(CORRELATION_DIR)/$(check)_flow.txt \
	    $(CORRELATION_DIR)/$(check)_signoff.txt > $(CORRELATION_DIR)/$(check).txt$(newline))
	@for check in setup hold; do echo "== $$check"; \
	  $(PYTHON) scripts/correlation_table.py --summary $(CORRELATION_DIR)/$${check}_flow.txt \
	    $(CORRELATION_DIR)/$${check}_signoff.txt; done

# PICTURES
picture-routed: $(FINISH_DIR)/fbc.gds
	@mkdir -p $(dir $(ROUTED_PICTURE))
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(FINISH_DIR)/fbc.gds --out $(ROUTED_PICTURE) \
	  > $(FINISH_DIR)/picture.log 2>&1 || (tail -5 $(FINISH_DIR)/picture.log; false)

# The routed DEF with its clock regions, the clk_core trunk and the clock gates,
# drawn into the stage's folder and copied to the documents
picture-regions: $(FINISH_DIR)/fbc.def
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/region_picture.py --def $(FINISH_DIR)/fbc.def \
	  --out $(FINISH_DIR)/fbc_routed_regions.png > $(FINISH_DIR)/picture_regions.log 2>&1 \
	  || (tail -5 $(FINISH_DIR)/picture_regions.log; false)
	@grep -E '^(regions|cells|picture):' $(FINISH_DIR)/picture_regions.log
	@mkdir -p $(dir $(REGIONS_PICTURE))
	cp $(FINISH_DIR)/fbc_routed_regions.png $(REGIONS_PICTURE)

picture: $(PLACE_DIR)/fbc.def
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PLACE_DIR)/fbc.def --out $(LAYOUT_PICTURE) \
	  > $(PLACE_DIR)/picture.log 2>&1 || (tail -5 $(PLACE_DIR)/picture.log; false)

layout-always:

# TRIAL REPORT
# The placed database on placement estimates, and the tree's database (before
# the route stage's repair) and the repaired global-route database on global
# routes, each with every end under 50 ps.
TRIAL_DIR := $(LAYOUT_BUILD)/trial

define trial_report
	@mkdir -p $(TRIAL_DIR)/$(1)
	TRIAL_ESTIMATE=$(2) LAYOUT_INPUT=$(abspath $(3)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) LAYOUT_OUTPUT=$(abspath $(TRIAL_DIR)/$(1)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/trial_report.tcl \
	  > $(TRIAL_DIR)/$(1)/report.log 2>&1 || (tail -20 $(TRIAL_DIR)/$(1)/report.log; false)
	@grep -E '^trial report: ' $(TRIAL_DIR)/$(1)/report.log
endef

.PHONY: trial-report
trial-report: $(PLACE_DIR)/fbc.odb $(CTS_DIR)/fbc.odb $(ROUTE_DIR)/global/fbc.odb flow/scripts/trial_report.tcl
	$(call trial_report,placement,placement,$(PLACE_DIR)/fbc.odb)
	$(call trial_report,tree,global,$(CTS_DIR)/fbc.odb)
	$(call trial_report,global,global,$(ROUTE_DIR)/global/fbc.odb)
	$(PYTHON) scripts/trial_summary.py --build $(LAYOUT_BUILD) --out $(TRIAL_DIR)/summary.txt
