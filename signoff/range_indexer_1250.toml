# =============================================================================
# range_indexer_1250.toml  Sign-off of the indexer top level, 1.25 GHz grade
# =============================================================================
include = ["signoff/range_indexer_1250.limits.toml", "signoff/parts/range_indexer.toml"]
design  = "designs/range_indexer_1250.json"

[files]
synth = "build/grade_1250/range_indexer/1_synth.v"
def   = "build/grade_1250/range_indexer/6_final.def"
gds   = "build/grade_1250/range_indexer/6_final.gds"

# The grade's own hardened bank
[[macro]]
name = "lookup_bank"
lef  = "build/grade_1250/lookup_bank/views/lookup_bank.lef"
gds  = "build/grade_1250/lookup_bank/6_final.gds"
lib  = { slow = "build/grade_1250/lookup_bank/views/lookup_bank_SS.lib", fast = "build/grade_1250/lookup_bank/views/lookup_bank_FF.lib", typical = "build/grade_1250/lookup_bank/views/lookup_bank_TT.lib" }

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/range_indexer_func.sdc"]
vars = { core_period_ps = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/range_indexer_shift.sdc"]
vars = { core_period_ps = "800" }

