# =============================================================================
# range_indexer_eco.toml  Sign-off of the ECO top, 1.125 GHz grade
# =============================================================================
include = ["signoff/range_indexer.limits.toml", "signoff/parts/range_indexer_eco.toml"]
design  = "designs/range_indexer_eco.json"

# The layout is the grade's base top's, with the ECO bank's views and GDS in
# place of the base bank's (eco/top.mk).
[files]
synth = "build/range_indexer/1_synth.v"
def   = "build/range_indexer_eco/6_final.def"
gds   = "build/range_indexer_eco/6_final.gds"

[[macro]]
name   = "lookup_bank"
lef    = "build/lookup_bank_eco/views/lookup_bank.lef"
gds    = "build/lookup_bank_eco/6_final.gds"
report = "build/signoff/lookup_bank_eco/report.json"
lib    = { slow = "build/lookup_bank_eco/views/lookup_bank_SS.lib", fast = "build/lookup_bank_eco/views/lookup_bank_FF.lib", typical = "build/lookup_bank_eco/views/lookup_bank_TT.lib" }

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

# -----------------------------------------------------------------------------
# Frozen base layout
# -----------------------------------------------------------------------------
# Against the signed-off base top's final netlist: its ports, every cell and
# connection, and the logic. The ECO revision changes the banks alone, whose
# abstract is the same. The command refuses the base top's final DEF as a
# start, since the ECO top's DEF is a copy of it, so make eco-top-unchanged
# compares the layout, netlist and parasitics byte for byte.
[frozen]
start  = "build/range_indexer/6_final.v"
keep   = ["ports", "netlist", "logic"]
reason = "the ECO revision's top is the base top's layout with the ECO bank's views and GDS in place of the base bank's"
