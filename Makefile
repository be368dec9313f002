LANES ?= 16
THREADS ?= 8

# The clk_core period that the functional constraints read: 1000 ps for the 1.0 GHz grade,
# 909 ps for the 1.1 GHz grade
CORE_PERIOD_PS ?= 909
export CORE_PERIOD_PS

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all synth equivalence early
all: synth

include tools/synth.mk
include tools/equivalence.mk
-include tools/layout.mk
-include tools/handoff.mk
-include tools/sim.mk
-include tools/scan.mk
-include formal/formal.mk
-include scripts/power.mk

# EARLY SIGN-OFF
# The layout include points EARLY_INPUT at its placed DEF once placement exists.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run signoff/fbc_1100.toml --early $(EARLY_INPUT)

# REFERENCE MODEL
.PHONY: model-check
model-check:
	python3 -m model.selftest
	python3 model/make_vectors.py --check

# SPEED GRADES
# The 1.1 GHz grade's design file differs from design.json in the clk_core period alone.
.PHONY: grade-design grade-design-check
grade-design:
	python3 scripts/grade_design.py

grade-design-check:
	python3 scripts/grade_design.py --check

# CONTINUOUS INTEGRATION
# The bench groups of sign-off at both clk_core periods, then the flow through placement
# with its own checks, equivalence of the synthesized and placed netlists, and early
# sign-off of the placed layout. A FAIL verdict stops the run; OPEN and PARTIAL pass.
.PHONY: ci
ci: model-check crossing-proof crossing-proof-check grade-design-check
	signoff run signoff/fbc.toml --only lock,design,bench,coverage,mutants
	signoff run signoff/fbc_1100.toml --only lock,design,bench
	$(MAKE) synth place layout-check equivalence equivalence-placed scan-shift early reset-x-check
