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
SIGNOFF_CONFIG ?= signoff/fbc.toml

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

FINISH_SOURCE := $(HOLD_DIR)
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

$(FINISH_DIR)/fbc.def $(FINISH_DIR)/fbc.spef: $(FINISH_DIR)/fbc.gds

# CLOCK REPORT
clock-report: $(FINISH_DIR)/fbc.def $(FINISH_DIR)/fbc.spef
	CLOCK_REPORT_DESIGN=$(abspath $(FINISH_DIR)/fbc.odb) CLOCK_REPORT_SPEF=$(abspath $(FINISH_DIR)/fbc.spef) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	CLOCK_REPORT_OUTPUT=$(abspath $(FINISH_DIR)/clock_report.txt) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_report.tcl \
	  > $(FINISH_DIR)/clock_report.log 2>&1 || (tail -20 $(FINISH_DIR)/clock_report.log; false)
	@cat $(FINISH_DIR)/clock_report.txt

# AXI_AWREADY HOLD BUFFERS
# The route stage's view of the port's hold ends on the tree's database, with
# three corners and with FF alone on the same global routes, and sign-off's
# view of the final layout at FF and SS with and without the port's hold
# buffers. The stage databases and the sign-off SPEF are only read, so nothing
# here rebuilds a stage.
AWREADY_DIR ?= $(LAYOUT_BUILD)/../awready_hold
SIGNOFF_SPEF_DIR ?= $(LAYOUT_BUILD)/../signoff/fbc/parasitics

define run_awready
	AWREADY_OUTPUT=$(abspath $(AWREADY_DIR))/$(1) AWREADY_CORNERS="$(2)" $(3) \
	LAYOUT_INPUT=$(abspath $(4)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	  $(LAYPNR) -exit -no_init -threads 4 scripts/awready_hold.tcl > $(AWREADY_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(AWREADY_DIR)/$(1).log; false)
	@grep -E '^awready: ' $(AWREADY_DIR)/$(1).log | grep -v 'chain net '
endef

awready-hold:
	@mkdir -p $(AWREADY_DIR)
	$(call run_awready,route_repair,ss tt ff,AWREADY_AFTER=repair,$(CTS_DIR)/fbc.odb)
	$(call run_awready,route_reread,ss tt ff,AWREADY_AFTER=reread,$(CTS_DIR)/fbc.odb)
	$(call run_awready,route_ff,ff,AWREADY_AFTER=reread AWREADY_GUIDES=$(abspath $(AWREADY_DIR))/route_repair/fbc.guide,$(CTS_DIR)/fbc.odb)
	$(call run_awready,signoff_ff,ff,AWREADY_SPEF=$(abspath $(SIGNOFF_SPEF_DIR))/FF.spef,$(FINISH_DIR)/fbc.odb)
	$(call run_awready,signoff_ss,ss,AWREADY_SPEF=$(abspath $(SIGNOFF_SPEF_DIR))/SS.spef,$(FINISH_DIR)/fbc.odb)

# SIGN-OFF
# The whole check reads the synthesized netlist, the final DEF and the GDS named
# in the configuration. The project's own checks follow even when it fails: the
# clock report and the idle-power ratio cover the targets that it does not
# measure, the layout check the floorplan and scan targets, and the scan shift
# runs on the placed netlist, since the finish stage writes none. The hand-off
# views come last.
#
# Release 1.1 is the threshold-voltage swap on release 1.0's database, and
# release 1.2 the hold-buffer recovery on release 1.1's, each with its own
# configuration and checks. The four-state reset check and the crossing proof
# run on the RTL, which no ECO changes, so they are release 1.0's alone.
#
# A whole run takes most of the cores and much of the memory, so each waits
# for the lock; runs with --only write folders of their own and go beside it.
# The sub-makes on a whole run's line are named through SIGNOFF_MAKE, not
# $(MAKE), so that make -n prints the run instead of starting it.
SIGNOFF_LOCK := build/signoff.lock
WHOLE_SIGNOFF = flock $(SIGNOFF_LOCK) signoff run
SIGNOFF_MAKE = $(MAKE) -j1 --no-print-directory

signoff-start: $(FINISH_DIR)/fbc.gds $(SYNTH_NETLIST) $(PLACE_DIR)/fbc.odb
	$(WHOLE_SIGNOFF) $(SIGNOFF_CONFIG); status=$$?; \
	  $(SIGNOFF_MAKE) -k signoff-checks-rtl signoff-checks-start || status=1; \
	  exit $$status

signoff-checks-rtl:
	$(MAKE) -k reset-x-check crossing-proof crossing-proof-check

signoff-checks-start:
	$(MAKE) -k clock-report idle-power layout-check scan-shift equivalence equivalence-placed handoff \
	  SCAN_NETLIST=$(PLACE_DIR)/fbc.v

# ALL RELEASES
# make signoff builds and judges releases 1.0, 1.1 and 1.2 in parts that go side
# by side where one needs nothing of another:
#
#   layout     1.0 build | 1.1 start, 1.1 build | 1.1 extraction, 1.2 build | 1.2 extraction
#   sign-off             |      1.0 whole run   |       1.1 whole run       |      1.2 whole run
#   checks     RTL       | 1.0 checks           | 1.1 checks, hand-off      | 1.2 checks, hand-off, targets,
#                                                                             1.1 GHz bench
#
# The parts of a line run one after the other, and a part waits for those that
# write its inputs. So one layout stage runs at a time with its pinned threads,
# one whole run holds the lock, and each shared file or folder is built by one
# part before the others read it. The swap's start and the extractions are
# sign-off's parasitics runs of releases 1.0, 1.1 and 1.2, and a whole run
# waits for the one in its column: a parasitics run holds six timing sessions
# of about 2.3 GB at once, as the whole run's own parasitics check does, and
# the two beside the checks' power runs would come near the machine's 47 GB.
# The checks run with SIGNOFF_CHECK_THREADS.
#
# A part runs only when the part that builds its inputs passed. Each part
# writes its log and status to build/make_signoff (tools/signoff_part.sh), and
# make signoff ends with their table and fails when a part failed or did not
# run.
SIGNOFF_PARTS_DIR := build/make_signoff
SIGNOFF_PARTS := 1.0-build rtl-checks 1.0-signoff 1.0-checks 1.1-start 1.1-build 1.1-signoff \
  1.1-checks 1.1-extraction 1.1-handoff 1.2-build 1.2-extraction 1.2-signoff 1.2-checks 1.2-handoff \
  1.2-targets 1.1GHz-bench
SIGNOFF_CHECK_THREADS ?= 4
SIGNOFF_PART = sh tools/signoff_part.sh run $(SIGNOFF_PARTS_DIR) $(@:signoff-part-%=%)
SIGNOFF_CHECKS = $(SIGNOFF_MAKE) -k THREADS=$(SIGNOFF_CHECK_THREADS)

.PHONY: signoff-checks-rtl signoff-checks-start signoff-parts $(addprefix signoff-part-,$(SIGNOFF_PARTS))

signoff:
	rm -rf $(SIGNOFF_PARTS_DIR)
	mkdir -p $(SIGNOFF_PARTS_DIR)
	date +%s > $(SIGNOFF_PARTS_DIR)/start
	-$(MAKE) --no-print-directory -j$(words $(SIGNOFF_PARTS)) signoff-parts
	@sh tools/signoff_part.sh table $(SIGNOFF_PARTS_DIR) $(SIGNOFF_PARTS)

signoff-parts: $(addprefix signoff-part-,$(SIGNOFF_PARTS))

# Layout, each part on the one before
signoff-part-1.0-build:
	@$(SIGNOFF_PART) - $(SIGNOFF_MAKE) $(FINISH_DIR)/fbc.gds $(SYNTH_NETLIST) $(PLACE_DIR)/fbc.odb

signoff-part-1.1-start: signoff-part-1.0-build
	@$(SIGNOFF_PART) 1.0-build $(SIGNOFF_MAKE) $(VT_SWAP_START)/parasitics/SS.spef

signoff-part-1.1-build: signoff-part-1.1-start
	@$(SIGNOFF_PART) 1.1-start $(SIGNOFF_MAKE) vt-swap

signoff-part-1.1-extraction: signoff-part-1.1-build
	@$(SIGNOFF_PART) 1.1-build $(SIGNOFF_MAKE) $(VT_SWAP_SIGNOFF_SPEF)

signoff-part-1.2-build: signoff-part-1.1-extraction
	@$(SIGNOFF_PART) 1.1-extraction $(SIGNOFF_MAKE) hold-recovery

signoff-part-1.2-extraction: signoff-part-1.2-build
	@$(SIGNOFF_PART) 1.2-build $(SIGNOFF_MAKE) $(HOLD_RECOVERY_SIGNOFF_SPEF)

# Whole runs, each after its layout, the extraction before it and the release
# before
signoff-part-1.0-signoff: signoff-part-1.0-build signoff-part-1.1-start
	@$(SIGNOFF_PART) 1.0-build $(WHOLE_SIGNOFF) $(SIGNOFF_CONFIG)

signoff-part-1.1-signoff: signoff-part-1.1-build signoff-part-1.1-extraction signoff-part-1.0-signoff
	@$(SIGNOFF_PART) 1.1-build $(WHOLE_SIGNOFF) $(VT_SWAP_CONFIG)

signoff-part-1.2-signoff: signoff-part-1.2-build signoff-part-1.2-extraction signoff-part-1.1-signoff
	@$(SIGNOFF_PART) 1.2-build $(WHOLE_SIGNOFF) $(HOLD_RECOVERY_CONFIG)

# Checks, each after its layout and the checks before. The swap's targets read
# release 1.0's idle power and clock report, the hand-off views sign-off's
# extraction, and the recovery's targets both whole runs.
signoff-part-rtl-checks:
	@$(SIGNOFF_PART) - $(SIGNOFF_CHECKS) signoff-checks-rtl

signoff-part-1.0-checks: signoff-part-1.0-build signoff-part-rtl-checks
	@$(SIGNOFF_PART) 1.0-build $(SIGNOFF_CHECKS) signoff-checks-start

signoff-part-1.1-checks: signoff-part-1.1-build signoff-part-1.0-checks
	@$(SIGNOFF_PART) 1.1-build $(SIGNOFF_CHECKS) signoff-checks-vt-swap vt-swap-targets

signoff-part-1.1-handoff: signoff-part-1.1-extraction signoff-part-1.1-checks
	@$(SIGNOFF_PART) 1.1-extraction $(SIGNOFF_MAKE) signoff-handoff-vt-swap

signoff-part-1.2-checks: signoff-part-1.2-build signoff-part-1.1-handoff
	@$(SIGNOFF_PART) 1.2-build $(SIGNOFF_CHECKS) signoff-checks-hold-recovery

signoff-part-1.2-handoff: signoff-part-1.2-extraction signoff-part-1.2-checks
	@$(SIGNOFF_PART) 1.2-extraction $(SIGNOFF_MAKE) signoff-handoff-hold-recovery

signoff-part-1.2-targets: signoff-part-1.2-checks signoff-part-1.2-signoff
	@$(SIGNOFF_PART) 1.2-build $(SIGNOFF_MAKE) hold-recovery-targets

# The 1.1 GHz grade has no layout yet: its configuration judges the bench at
# 0.909 ns on the RTL and on release 1.2's netlists, beside release 1.2's
# targets.
GRADE_CONFIG ?= signoff/fbc_1100.toml

signoff-part-1.1GHz-bench: signoff-part-1.2-build signoff-part-1.2-handoff
	@$(SIGNOFF_PART) 1.2-build signoff run $(GRADE_CONFIG) --only lock,design,bench,gatesim \
	  --out build/signoff/fbc_1100_bench

layout-check: $(PLACE_DIR)/fbc.def
	$(PYTHON) scripts/check_layout.py --def $(PLACE_DIR)/fbc.def --flow $(LAYOUT_DESIGN)

picture-routed: $(FINISH_DIR)/fbc.gds
	@mkdir -p $(dir $(ROUTED_PICTURE))
	$(PYTHON_EXE) scripts/routed_picture.py --gds $(FINISH_DIR)/fbc.gds --out $(ROUTED_PICTURE) \
	  > $(FINISH_DIR)/picture.log 2>&1 || (tail -5 $(FINISH_DIR)/picture.log; false)

# The routed DEF with its clock regions, the clk_core trunk and the clock gates,
# drawn into the stage's folder and copied to the documents. REGIONS_SOURCE
# names a later stage's folder.
REGIONS_SOURCE ?= $(FINISH_DIR)
picture-regions: $(REGIONS_SOURCE)/fbc.def
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/region_picture.py --def $(REGIONS_SOURCE)/fbc.def \
	  --out $(REGIONS_SOURCE)/fbc_routed_regions.png > $(REGIONS_SOURCE)/picture_regions.log 2>&1 \
	  || (tail -5 $(REGIONS_SOURCE)/picture_regions.log; false)
	@grep -E '^(regions|cells|picture):' $(REGIONS_SOURCE)/picture_regions.log
	@mkdir -p $(dir $(REGIONS_PICTURE))
	cp $(REGIONS_SOURCE)/fbc_routed_regions.png $(REGIONS_PICTURE)

picture: $(PLACE_DIR)/fbc.def
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	$(PYTHON_EXE) scripts/layout_picture.py --def $(PLACE_DIR)/fbc.def --out $(LAYOUT_PICTURE) \
	  > $(PLACE_DIR)/picture.log 2>&1 || (tail -5 $(PLACE_DIR)/picture.log; false)

layout-always:

# THRESHOLD-VOLTAGE SWAP
# A stage on the finish database of release 1.0 that gives cells a higher
# threshold voltage where the timing allows, and changes no placement or wire.
# It times the swaps on sign-off's extraction of its start, which a parasitics
# run of the release's sign-off configuration writes.
VT_SWAP_DIR := $(LAYOUT_BUILD)/vt_swap
VT_SWAP_START := $(VT_SWAP_DIR)/start
VT_SWAP_CONFIG ?= signoff/fbc_vt_swap.toml
VT_SWAP_INPUTS := $(FINISH_DIR)/fbc.odb $(LAYOUT_SDC) $(SHIFT_SDC) $(LAYOUT_DESIGN)/setup.tcl \
  $(LAYOUT_DESIGN)/vt_swap.tcl flow/scripts/vt_swap.tcl flow/scripts/vt_swap_shift.tcl $(LAYOUT_LIBRARY)

.PHONY: vt-swap clock-report-vt-swap signoff-vt-swap layout-check-vt-swap
vt-swap: $(VT_SWAP_DIR)/fbc.gds

$(VT_SWAP_START)/parasitics/SS.spef: $(FINISH_DIR)/fbc.gds
	@mkdir -p $(VT_SWAP_DIR)
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(VT_SWAP_START) > $(VT_SWAP_DIR)/start.log 2>&1 \
	  || (tail -20 $(VT_SWAP_DIR)/start.log; false)
	@grep -E '^(PASS|FAIL|N/A) +parasitics' $(VT_SWAP_DIR)/start.log
	test -s $@

$(VT_SWAP_DIR)/inputs.md5: $(VT_SWAP_INPUTS) layout-always
	$(call input_sums,$(VT_SWAP_INPUTS))

# The swap is timed in function mode, and a session with the shift constraints
# then checks the shift-mode ends of its result.
$(VT_SWAP_DIR)/fbc.odb: $(VT_SWAP_DIR)/inputs.md5 $(VT_SWAP_START)/parasitics/SS.spef
	VT_SWAP_SPEF=$(abspath $(VT_SWAP_START)/parasitics/SS.spef) \
	  $(call run_laypnr,$(FINISH_DIR)/fbc.odb,vt_swap)
	LAYOUT_INPUT=$(abspath $@) LAYOUT_SDC=$(abspath $(SHIFT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	VT_SWAP_SPEF=$(abspath $(VT_SWAP_START)/parasitics/SS.spef) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/vt_swap_shift.tcl \
	  > $(VT_SWAP_DIR)/vt_swap_shift.log 2>&1 || (rm -f $(VT_SWAP_DIR)/inputs.md5 $@; tail -20 $(VT_SWAP_DIR)/vt_swap_shift.log; false)
	@grep -E '^vt_swap_shift: ' $(VT_SWAP_DIR)/vt_swap_shift.log

$(VT_SWAP_DIR)/fbc.def $(VT_SWAP_DIR)/fbc.spef $(VT_SWAP_DIR)/fbc.v: $(VT_SWAP_DIR)/fbc.odb

$(VT_SWAP_DIR)/fbc.gds: $(VT_SWAP_DIR)/fbc.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(VT_SWAP_DIR)/fbc.def \
	  -rd lyt=$(GDS_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd empty='^fake' -rd out=$(VT_SWAP_DIR)/fbc.part.gds > $(VT_SWAP_DIR)/merge_gds.log 2>&1 \
	  || (tail -20 $(VT_SWAP_DIR)/merge_gds.log; false)
	mv $(VT_SWAP_DIR)/fbc.part.gds $@
	@tail -1 $(VT_SWAP_DIR)/merge_gds.log

# The clock report of the swapped database, on the flow's extraction of it
clock-report-vt-swap: $(VT_SWAP_DIR)/fbc.odb $(VT_SWAP_DIR)/fbc.spef
	CLOCK_REPORT_DESIGN=$(abspath $(VT_SWAP_DIR)/fbc.odb) CLOCK_REPORT_SPEF=$(abspath $(VT_SWAP_DIR)/fbc.spef) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	CLOCK_REPORT_OUTPUT=$(abspath $(VT_SWAP_DIR)/clock_report.txt) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_report.tcl \
	  > $(VT_SWAP_DIR)/clock_report.log 2>&1 || (tail -20 $(VT_SWAP_DIR)/clock_report.log; false)
	@cat $(VT_SWAP_DIR)/clock_report.txt

# The swap's whole sign-off, then the project's checks on the same database:
# its clock report, idle power and targets against release 1.0, the layout
# check, scan shift and equivalence of its netlist, and its hand-off views.
# The reset and crossing checks run on the RTL, which the swap does not change,
# with release 1.0's checks.
# The hand-off views are timed on sign-off's extraction of the swapped layout,
# as the swap was judged on its extraction of the start. The flow's own
# extraction reads some paths into the decoder's header table up to 24 ps
# slower, which left release 1.1's view of clk_core at SS a minimum period of
# 1013 ps.
.PHONY: signoff-checks-vt-swap signoff-handoff-vt-swap
signoff-vt-swap: $(VT_SWAP_DIR)/fbc.gds $(SYNTH_NETLIST)
	$(WHOLE_SIGNOFF) $(VT_SWAP_CONFIG); status=$$?; \
	  $(SIGNOFF_MAKE) -k signoff-checks-vt-swap vt-swap-targets || status=1; \
	  $(SIGNOFF_MAKE) signoff-handoff-vt-swap || status=1; \
	  exit $$status

signoff-checks-vt-swap:
	$(MAKE) -k clock-report-vt-swap idle-power-vt-swap layout-check-vt-swap scan-shift equivalence-vt-swap \
	  SCAN_NETLIST=$(VT_SWAP_DIR)/fbc.v SCAN_DIR=build/scan/shift_vt_swap

signoff-handoff-vt-swap:
	$(MAKE) handoff HANDOFF_SOURCE=$(VT_SWAP_DIR) HANDOFF_SPEF=$(VT_SWAP_SIGNOFF_SPEF) \
	  HANDOFF_DIR=$(LAYOUT_BUILD)/handoff_vt_swap

VT_SWAP_SIGNOFF_SPEF := $(VT_SWAP_DIR)/signoff/parasitics/SS.spef

$(VT_SWAP_SIGNOFF_SPEF): $(VT_SWAP_DIR)/fbc.gds
	signoff run $(VT_SWAP_CONFIG) --only parasitics --out $(VT_SWAP_DIR)/signoff > $(VT_SWAP_DIR)/signoff.log 2>&1 \
	  || (tail -20 $(VT_SWAP_DIR)/signoff.log; false)
	@grep -E '^(PASS|FAIL|N/A) +parasitics' $(VT_SWAP_DIR)/signoff.log
	test -s $@

layout-check-vt-swap: $(VT_SWAP_DIR)/fbc.def
	$(PYTHON) scripts/check_layout.py --def $(VT_SWAP_DIR)/fbc.def --flow $(LAYOUT_DESIGN)

# Placed cells by threshold voltage, release 1.0's finish DEF beside the swap's
VT_PICTURES ?= doc/images/fbc_vt_release_1_0.png doc/images/fbc_vt_release_1_1.png
.PHONY: picture-vt
picture-vt: $(FINISH_DIR)/fbc.def $(VT_SWAP_DIR)/fbc.def
	@mkdir -p $(dir $(word 1,$(VT_PICTURES)))
	cd scripts && QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) vt_picture.py --def $(abspath $(FINISH_DIR)/fbc.def) \
	  --out $(abspath $(word 1,$(VT_PICTURES)))
	cd scripts && QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) vt_picture.py --def $(abspath $(VT_SWAP_DIR)/fbc.def) \
	  --out $(abspath $(word 2,$(VT_PICTURES)))

# HOLD-BUFFER RECOVERY
# A stage on release 1.1's database that takes out the hold buffers of the route
# stage's repair and of the hold ECO where sign-off's extraction of release 1.1
# shows them unneeded, routes the joined nets again and fills the freed sites.
# A session in shift mode first finds the buffers that shift mode needs. The
# result is then extracted by sign-off and every end of both modes read again.
HOLD_RECOVERY_DIR := $(LAYOUT_BUILD)/hold_recovery
HOLD_RECOVERY_CONFIG ?= signoff/fbc_hold_recovery.toml
HOLD_RECOVERY_SIGNOFF_SPEF := $(HOLD_RECOVERY_DIR)/signoff/parasitics/SS.spef
HOLD_RECOVERY_SCRIPTS := flow/scripts/hold_recovery.tcl flow/scripts/hold_recovery_lib.tcl \
  flow/scripts/hold_recovery_shift.tcl
HOLD_RECOVERY_INPUTS := $(VT_SWAP_DIR)/fbc.odb $(VT_SWAP_SIGNOFF_SPEF) $(CTS_DIR)/fbc.def \
  $(LAYOUT_SDC) $(SHIFT_SDC) $(LAYOUT_DESIGN)/setup.tcl $(LAYOUT_DESIGN)/hold_recovery.tcl \
  $(HOLD_RECOVERY_SCRIPTS) $(LAYOUT_LIBRARY)

define hold_recovery_env
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) HOLD_RECOVERY_TREE_DEF=$(abspath $(CTS_DIR)/fbc.def) \
	HOLD_RECOVERY_SHIFT_KEPT=$(abspath $(HOLD_RECOVERY_DIR))/shift_kept.txt
endef

.PHONY: hold-recovery clock-report-hold-recovery
hold-recovery: $(HOLD_RECOVERY_DIR)/checked.txt

$(HOLD_RECOVERY_DIR)/inputs.md5: $(HOLD_RECOVERY_INPUTS) layout-always
	$(call input_sums,$(HOLD_RECOVERY_INPUTS))

$(HOLD_RECOVERY_DIR)/fbc.odb: $(HOLD_RECOVERY_DIR)/inputs.md5
	$(hold_recovery_env) LAYOUT_INPUT=$(abspath $(VT_SWAP_DIR)/fbc.odb) LAYOUT_SDC=$(abspath $(SHIFT_SDC)) \
	HOLD_RECOVERY_SPEF=$(abspath $(VT_SWAP_SIGNOFF_SPEF)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/hold_recovery_shift.tcl \
	  > $(HOLD_RECOVERY_DIR)/hold_recovery_shift.log 2>&1 \
	  || (rm -f $(HOLD_RECOVERY_DIR)/inputs.md5; tail -20 $(HOLD_RECOVERY_DIR)/hold_recovery_shift.log; false)
	@grep -E '^hold_recovery_shift: [0-9]' $(HOLD_RECOVERY_DIR)/hold_recovery_shift.log
	$(hold_recovery_env) HOLD_RECOVERY_SPEF=$(abspath $(VT_SWAP_SIGNOFF_SPEF)) \
	  $(call run_laypnr,$(VT_SWAP_DIR)/fbc.odb,hold_recovery,$(ROUTE_THREADS))

$(HOLD_RECOVERY_DIR)/fbc.def $(HOLD_RECOVERY_DIR)/fbc.spef $(HOLD_RECOVERY_DIR)/fbc.v: $(HOLD_RECOVERY_DIR)/fbc.odb

$(HOLD_RECOVERY_DIR)/fbc.gds: $(HOLD_RECOVERY_DIR)/fbc.odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def=$(HOLD_RECOVERY_DIR)/fbc.def \
	  -rd lyt=$(GDS_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_CELLS)" \
	  -rd empty='^fake' -rd out=$(HOLD_RECOVERY_DIR)/fbc.part.gds > $(HOLD_RECOVERY_DIR)/merge_gds.log 2>&1 \
	  || (tail -20 $(HOLD_RECOVERY_DIR)/merge_gds.log; false)
	mv $(HOLD_RECOVERY_DIR)/fbc.part.gds $@
	@tail -1 $(HOLD_RECOVERY_DIR)/merge_gds.log

# Sign-off's extraction of the result, for the stage's own check and the
# hand-off views
$(HOLD_RECOVERY_SIGNOFF_SPEF): $(HOLD_RECOVERY_DIR)/fbc.gds
	signoff run $(HOLD_RECOVERY_CONFIG) --only parasitics --out $(HOLD_RECOVERY_DIR)/signoff \
	  > $(HOLD_RECOVERY_DIR)/signoff.log 2>&1 || (tail -20 $(HOLD_RECOVERY_DIR)/signoff.log; false)
	@grep -E '^(PASS|FAIL|N/A) +parasitics' $(HOLD_RECOVERY_DIR)/signoff.log
	test -s $@

define hold_recovery_check
	$(hold_recovery_env) LAYOUT_INPUT=$(abspath $(HOLD_RECOVERY_DIR)/fbc.odb) LAYOUT_SDC=$(abspath $(2)) \
	HOLD_RECOVERY_MODE=$(1) HOLD_RECOVERY_SPEF=$(abspath $(HOLD_RECOVERY_SIGNOFF_SPEF)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/hold_recovery_check.tcl \
	  > $(HOLD_RECOVERY_DIR)/check_$(1).log 2>&1 || status=1; \
	  grep -E '^(hold_recovery_check|$(1) ) ' $(HOLD_RECOVERY_DIR)/check_$(1).log
endef

$(HOLD_RECOVERY_DIR)/checked.txt: $(HOLD_RECOVERY_SIGNOFF_SPEF) flow/scripts/hold_recovery_check.tcl
	rm -f $@
	status=0; \
	  $(call hold_recovery_check,func,$(LAYOUT_SDC)); \
	  $(call hold_recovery_check,shift,$(SHIFT_SDC)); \
	  exit $$status
	grep -h 'hold_recovery_check: every' $(HOLD_RECOVERY_DIR)/check_func.log $(HOLD_RECOVERY_DIR)/check_shift.log > $@

.PHONY: clock-report-hold-recovery layout-check-hold-recovery signoff-hold-recovery \
  signoff-checks-hold-recovery signoff-handoff-hold-recovery

# The clock report of the recovered database, on the flow's extraction of it
clock-report-hold-recovery: $(HOLD_RECOVERY_DIR)/fbc.odb $(HOLD_RECOVERY_DIR)/fbc.spef
	CLOCK_REPORT_DESIGN=$(abspath $(HOLD_RECOVERY_DIR)/fbc.odb) CLOCK_REPORT_SPEF=$(abspath $(HOLD_RECOVERY_DIR)/fbc.spef) \
	LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) \
	CLOCK_REPORT_OUTPUT=$(abspath $(HOLD_RECOVERY_DIR)/clock_report.txt) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) scripts/clock_report.tcl \
	  > $(HOLD_RECOVERY_DIR)/clock_report.log 2>&1 || (tail -20 $(HOLD_RECOVERY_DIR)/clock_report.log; false)
	@cat $(HOLD_RECOVERY_DIR)/clock_report.txt

# The recovery's whole sign-off, then the project's checks on the same
# database: its clock report, idle power, the layout check, scan shift and
# equivalence of its netlist, its targets against release 1.1 and its hand-off
# views, timed on sign-off's extraction of the recovered layout as release
# 1.1's are. The reset and crossing checks run with release 1.0's.
signoff-hold-recovery: $(HOLD_RECOVERY_DIR)/fbc.gds
	$(WHOLE_SIGNOFF) $(HOLD_RECOVERY_CONFIG); status=$$?; \
	  $(SIGNOFF_MAKE) -k signoff-checks-hold-recovery hold-recovery-targets || status=1; \
	  $(SIGNOFF_MAKE) signoff-handoff-hold-recovery || status=1; \
	  exit $$status

signoff-checks-hold-recovery:
	$(MAKE) -k hold-recovery-config clock-report-hold-recovery idle-power-hold-recovery \
	  layout-check-hold-recovery scan-shift equivalence-hold-recovery SCAN_NETLIST=$(HOLD_RECOVERY_DIR)/fbc.v SCAN_DIR=build/scan/shift_hold_recovery

signoff-handoff-hold-recovery:
	$(MAKE) handoff HANDOFF_SOURCE=$(HOLD_RECOVERY_DIR) HANDOFF_SPEF=$(HOLD_RECOVERY_SIGNOFF_SPEF) \
	  HANDOFF_DIR=$(LAYOUT_BUILD)/handoff_hold_recovery

layout-check-hold-recovery: $(HOLD_RECOVERY_DIR)/fbc.def
	$(PYTHON) scripts/check_layout.py --def $(HOLD_RECOVERY_DIR)/fbc.def --flow $(LAYOUT_DESIGN)

# TRIAL AT THE 1.1 GHZ GRADE
# The current RTL and flow with clk_core at 909 ps, in a build of its own,
# through the route stage's repair on global routes. The report sessions time
# the placed database on placement estimates, and the tree's database (before
# the route stage's repair) and the repaired global-route database on global
# routes, and list every end under 50 ps.
GRADE_BUILD ?= build/fbc_1100
GRADE_MAKE = $(MAKE) CORE_PERIOD_PS=909 SYNTH_DIR=$(GRADE_BUILD)/synth LAYOUT_BUILD=$(GRADE_BUILD)
TRIAL_DIR := $(LAYOUT_BUILD)/trial

define trial_report
	@mkdir -p $(TRIAL_DIR)/$(1)
	TRIAL_ESTIMATE=$(2) LAYOUT_INPUT=$(abspath $(3)) LAYOUT_SDC=$(abspath $(LAYOUT_SDC)) \
	LAYOUT_DESIGN=$(abspath $(LAYOUT_DESIGN)) LAYOUT_OUTPUT=$(abspath $(TRIAL_DIR)/$(1)) \
	  $(LAYPNR) -exit -no_init -threads $(LAYOUT_THREADS) flow/scripts/trial_report.tcl \
	  > $(TRIAL_DIR)/$(1)/report.log 2>&1 || (tail -20 $(TRIAL_DIR)/$(1)/report.log; false)
	@grep -E '^trial report: ' $(TRIAL_DIR)/$(1)/report.log
endef

.PHONY: grade-trial trial-report
grade-trial:
	$(GRADE_MAKE) trial-report

trial-report: $(PLACE_DIR)/fbc.odb $(CTS_DIR)/fbc.odb $(ROUTE_DIR)/global/fbc.odb flow/scripts/trial_report.tcl
	$(call trial_report,placement,placement,$(PLACE_DIR)/fbc.odb)
	$(call trial_report,tree,global,$(CTS_DIR)/fbc.odb)
	$(call trial_report,global,global,$(ROUTE_DIR)/global/fbc.odb)
	$(PYTHON) scripts/trial_summary.py --build $(LAYOUT_BUILD) --out $(TRIAL_DIR)/summary.txt
