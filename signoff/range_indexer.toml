# =============================================================================
# range_indexer.toml  Sign-off of the indexer top level, 1.125 GHz grade
# =============================================================================
include = ["signoff/range_indexer.limits.toml", "signoff/parts/range_indexer.toml"]
design  = "designs/range_indexer.json"

[files]
synth = "build/range_indexer/1_synth.v"
def   = "build/range_indexer/6_final.def"
gds   = "build/range_indexer/6_final.gds"

# The grade's own hardened bank
[[macro]]
name = "lookup_bank"
lef  = "build/lookup_bank/views/lookup_bank.lef"
gds  = "build/lookup_bank/6_final.gds"
lib  = { slow = "build/lookup_bank/views/lookup_bank_SS.lib", fast = "build/lookup_bank/views/lookup_bank_FF.lib", typical = "build/lookup_bank/views/lookup_bank_TT.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/range_indexer_func.sdc"]
vars = { core_period_ps = "889" }

[[mode]]
name = "shift"
sdc  = ["constraints/range_indexer_shift.sdc"]
vars = { core_period_ps = "889" }

