# =============================================================================
# lookup_bank_eco.toml  Sign-off of the lookup bank, ECO revision
# =============================================================================
# The sources are the patched copy that make eco-rtl writes.
include = "signoff/lookup_bank.limits.toml"
design  = "designs/lookup_bank_eco.json"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["build/eco/src/rtl/macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/eco/src/rtl/macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/rtl/macros/fakeram_256x64.v"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The loss counter's flops join the existing chains in the ECO, so the
# netlists are compared with shift off, as in the base revision.
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Bank testbench
# -----------------------------------------------------------------------------
[[extra_bench]]
top      = "lookup_bank_tb"
files    = ["build/eco/src/tb/indexer_tb_pkg.sv", "build/eco/src/tb/lookup_bank_tb.sv"]
plusargs = ["+test=bank +seed=1", "+test=bank +seed=2"]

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
# The same split as the base revision: 65% of the period outside the bank.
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
