# =============================================================================
# lookup_bank_1250_eco.toml  Sign-off of the ECO bank, 1.25 GHz grade
# =============================================================================
include = ["signoff/lookup_bank_1250.limits.toml", "signoff/parts/lookup_bank_eco.toml"]
design  = "designs/lookup_bank_1250_eco.json"

# The layout is the ECO stage's, on the grade's base bank's final database,
# and its netlist is checked against the patched RTL's own synthesis.
[files]
synth = "build/grade_1250/lookup_bank_eco/1_synth.v"
def   = "build/grade_1250/lookup_bank_eco/6_final.def"
gds   = "build/grade_1250/lookup_bank_eco/6_final.gds"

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

# -----------------------------------------------------------------------------
# Frozen base layout
# -----------------------------------------------------------------------------
# Against the signed-off base bank: the ports, pins and outline, every clock
# tree cell and sink, the place of every base cell, and the top's layers
# above M5. The exceptions are the four loss counter flops, new sinks on
# leaf nets of the tree, and the eleven base gates of the old hold register
# inputs, which the ECO removed once nothing read them. The gate names are
# those of this grade's base synthesis and are listed by the ECO stage in its
# report eco_stage.txt.
[frozen]
start  = "build/grade_1250/lookup_bank/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M6", "M7", "M8", "M9"]
except = ["u_sram_ports.loss_count*",
          "_29936_", "_29937_", "_29938_", "_29939_", "_29940_", "_29941_",
          "_29944_", "_29945_", "_29947_", "_29949_", "remap3197"]
reason = "the loss counter flops join existing clock-gate leaves, and the base gates that fed the hold registers are dead after the ECO"

# -----------------------------------------------------------------------------
# ECO size
# -----------------------------------------------------------------------------
# The specification's ECO provision (section 10) allows at most 300 cells
# added or moved per bank.
[[goal]]
figure = "eco_cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 300
