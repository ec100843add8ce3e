# =============================================================================
# lookup_bank_eco.toml  Sign-off of the ECO bank, 1.125 GHz grade
# =============================================================================
include = ["signoff/lookup_bank.limits.toml", "signoff/parts/lookup_bank_eco.toml"]
design  = "designs/lookup_bank_eco.json"

# The layout is the ECO stage's, on the grade's base bank's final database,
# and its netlist is checked against the patched RTL's own synthesis.
[files]
synth = "build/lookup_bank_eco/1_synth.v"
def   = "build/lookup_bank_eco/6_final.def"
gds   = "build/lookup_bank_eco/6_final.gds"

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

# -----------------------------------------------------------------------------
# Frozen base layout
# -----------------------------------------------------------------------------
# Against the signed-off base bank: the ports, pins and outline, every clock
# tree cell and sink, the place of every base cell, and the top's layers
# above M5. The exceptions are the four loss counter flops, new sinks on
# leaf nets of the tree, and the six base gates of the old hold register
# inputs, which the ECO removed once nothing read them. The gate names are
# those of the base layout's synthesis and are listed by the ECO stage in
# its report eco_stage.txt.
[frozen]
start  = "build/lookup_bank/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M6", "M7", "M8", "M9"]
except = ["u_sram_ports.loss_count*",
          "_30687_", "_30689_", "_30690_", "_30696_", "_30697_", "remap3244"]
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
