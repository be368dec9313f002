include = ["signoff/fbc_1100.limits.toml", "signoff/fbc_common.toml"]
design = "design_1100.json"

# The grade has no layout of its own yet. Release 1.2's netlists and layout
# stand in, so that the gate-level runs take the same netlists at both periods.
[files]
synth = "build/fbc/synth/fbc.v"
def = "build/fbc/hold_recovery/fbc.def"
gds = "build/fbc/hold_recovery/fbc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]
