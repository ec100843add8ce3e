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

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every bank port meets a flop inside the bank through buffers alone, and the
# top spends the rest of the cycle on one flop and up to 500 um of repeated
# wire, so 65% of the period lies outside the bank.
[[timing.port]]
name       = "scan_*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name       = "*"
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0
