# =============================================================================
# lookup_bank_1250.toml  Sign-off of the lookup bank partition, 1.25 GHz grade
# =============================================================================
include = ["signoff/lookup_bank_1250.limits.toml", "signoff/parts/lookup_bank.toml"]
design  = "designs/lookup_bank_1250.json"

[files]
synth = "build/grade_1250/lookup_bank/1_synth.v"
def   = "build/grade_1250/lookup_bank/6_final.def"
gds   = "build/grade_1250/lookup_bank/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lookup_bank_func.sdc"]
vars = { core_period_ps = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/lookup_bank_shift.sdc"]
vars = { core_period_ps = "800" }

