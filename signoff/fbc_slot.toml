include = ["signoff/fbc_1100.limits.toml", "signoff/fbc_common.toml"]
design = "design_1100.json"
name = "fbc_slot"

# Release 1.2's final DEF, which make signoff at commit f9240f1 writes to
# build/fbc/hold_recovery/fbc.def
[vars]
release_1_2_def = "build/release_1_2/fbc.def"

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

# CHIP SLOT
# Both bins take the same LEF, so release 2.0 keeps release 1.2's outline, every
# pin's shape, layer and edge order, and the M8 and M9 straps that the LEF gives
# as supply pins.
[frozen]
start = "$release_1_2_def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "one slot for both bins: release 2.0 replaces release 1.2 in the chip without a new abstract"
