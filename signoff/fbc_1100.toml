include = ["signoff/fbc_1100.limits.toml", "signoff/fbc_common.toml"]
design = "design_1100.json"

[files]
synth = "build/fbc/synth/fbc.v"
def = "build/fbc/finish/fbc.def"
gds = "build/fbc/finish/fbc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]
vars = { CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]
