include = ["signoff/fbc.limits.toml", "signoff/fbc_common.toml"]
design = "design.json"

[files]
synth = "build/fbc/synth/fbc.v"
def = "build/fbc/finish/fbc.def"
gds = "build/fbc/finish/fbc.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fbc_func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/fbc_shift.sdc"]
