# =============================================================================
# lookup_bank.toml  Sign-off of the lookup bank partition
# =============================================================================
include = "signoff/lookup_bank.limits.toml"
design  = "designs/lookup_bank.json"

[files]
synth = "build/lookup_bank/1_synth.v"
def   = "build/lookup_bank/6_final.def"
gds   = "build/lookup_bank/6_final.gds"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lookup_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lookup_bank_shift.sdc"]
