LANES ?= 16
THREADS ?= 4

FLOW_HOME ?= /opt/orfs/flow

.PHONY: all synth equivalence early
all: synth

include tools/synth.mk
include tools/equivalence.mk
-include tools/layout.mk
-include tools/sim.mk

# EARLY SIGN-OFF
# The layout include points EARLY_INPUT at its placed DEF once placement exists.
EARLY_INPUT ?= $(SYNTH_NETLIST)

early: $(EARLY_INPUT)
	signoff run signoff/fbc.toml --early $(EARLY_INPUT)
