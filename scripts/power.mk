IDLE_POWER_DIR ?= build/power
IDLE_POWER_JOBS ?= 3
IDLE_POWER_PARALLEL ?= 2
IDLE_POWER_FLAGS ?=

.PHONY: idle-power

# IDLE POWER
# Four power-only sign-off runs on the routed layout (busy and idle windows of the workload
# run, each at TT and SS), then the ratio of their standard-cell power at TT.
# IDLE_POWER_FLAGS=--read judges the reports of the last runs again without running them.

idle-power:
	python3 scripts/idle_power_ratio.py --config signoff/fbc.toml --dir $(IDLE_POWER_DIR) \
	  --jobs $(IDLE_POWER_JOBS) --parallel $(IDLE_POWER_PARALLEL) $(IDLE_POWER_FLAGS)

# The same runs at the grade's period, with its design file and macro powers. The
# grade's ratio is judged at TT and at SS.
.PHONY: idle-power-grade
idle-power-grade:
	python3 scripts/idle_power_ratio.py --config signoff/fbc_1100.toml --dir $(IDLE_POWER_DIR)_1100 --judged TT SS \
	  --jobs $(IDLE_POWER_JOBS) --parallel $(IDLE_POWER_PARALLEL) $(IDLE_POWER_FLAGS)
