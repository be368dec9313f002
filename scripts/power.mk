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

# The same runs on the threshold-voltage swap, and its targets against release 1.0
.PHONY: idle-power-vt-swap vt-swap-targets
idle-power-vt-swap:
	python3 scripts/idle_power_ratio.py --config signoff/fbc_vt_swap.toml --dir $(IDLE_POWER_DIR)_vt_swap \
	  --jobs $(IDLE_POWER_JOBS) --parallel $(IDLE_POWER_PARALLEL) $(IDLE_POWER_FLAGS)

# The same runs on the hold-buffer recovery
.PHONY: idle-power-hold-recovery
idle-power-hold-recovery:
	python3 scripts/idle_power_ratio.py --config signoff/fbc_hold_recovery.toml --dir $(IDLE_POWER_DIR)_hold_recovery \
	  --jobs $(IDLE_POWER_JOBS) --parallel $(IDLE_POWER_PARALLEL) $(IDLE_POWER_FLAGS)

vt-swap-targets:
	python3 scripts/vt_swap_targets.py --release-power $(IDLE_POWER_DIR) --power $(IDLE_POWER_DIR)_vt_swap \
	  --release-clocks build/fbc/finish/clock_report.txt --clocks build/fbc/vt_swap/clock_report.txt

# The targets of the hold-buffer recovery against release 1.1's build: the
# axi_awready ends, power, IR drop per rail and the clock report
.PHONY: hold-recovery-targets
hold-recovery-targets:
	python3 scripts/hold_recovery_targets.py --release-power $(IDLE_POWER_DIR)_vt_swap \
	  --power $(IDLE_POWER_DIR)_hold_recovery --release-clocks build/fbc/vt_swap/clock_report.txt \
	  --clocks build/fbc/hold_recovery/clock_report.txt --release-signoff build/signoff/fbc_vt_swap \
	  --signoff build/signoff/fbc_hold_recovery --stage build/fbc/hold_recovery

# The stage part of the recovery's sign-off configuration, compared with the
# committed file (HOLD_RECOVERY_CONFIG_FLAGS=--write rewrites it)
.PHONY: hold-recovery-config
hold-recovery-config:
	python3 scripts/hold_recovery_config.py --stage build/fbc/hold_recovery \
	  --config signoff/fbc_hold_recovery_stage.toml $(HOLD_RECOVERY_CONFIG_FLAGS)
