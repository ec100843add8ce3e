# =============================================================================
# range_indexer.toml  Sign-off of the indexer top level
# =============================================================================
include = "signoff/range_indexer.limits.toml"
design  = "designs/range_indexer.json"

[files]
synth = "build/range_indexer/1_synth.v"
def   = "build/range_indexer/6_final.def"
gds   = "build/range_indexer/6_final.gds"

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

[[mode]]
name = "shift"
sdc  = ["constraints/range_indexer_shift.sdc"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "mgmt_rst_n"]
modes  = ["func"]
reason = "both resets are asynchronous inputs, released through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_mgmt.request", "u_reg_core.done"]
reason = "request and done levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_mgmt.hold_*", "u_reg_core.read_data*"]
reason = "address, data and read data are held stable while the synchronized request or done says so"
