# =============================================================================
# lookup_bank.toml  Sign-off of the lookup bank partition, 1.125 GHz grade
# =============================================================================
include = ["signoff/lookup_bank.limits.toml", "signoff/parts/lookup_bank.toml"]
design  = "designs/lookup_bank.json"

[files]
synth = "build/lookup_bank/1_synth.v"
def   = "build/lookup_bank/6_final.def"
gds   = "build/lookup_bank/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lookup_bank_func.sdc"]
vars = { core_period_ps = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/lookup_bank_shift.sdc"]
vars = { core_period_ps = "889" }

