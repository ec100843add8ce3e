# =============================================================================
# range_indexer_eco.toml  Sign-off of the indexer top, ECO revision
# =============================================================================
# The sources are the patched copy that make eco-rtl writes. Only the
# function checks are configured here. The top's layout with the revised
# banks is not built yet, so the bank below names the ECO bank's views.
include = "signoff/range_indexer.limits.toml"
design  = "designs/range_indexer_eco.json"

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

[[macro]]
name = "lookup_bank"
lef  = "build/lookup_bank_eco/views/lookup_bank.lef"
gds  = "build/lookup_bank_eco/6_final.gds"
lib  = { slow = "build/lookup_bank_eco/views/lookup_bank_SS.lib", fast = "build/lookup_bank_eco/views/lookup_bank_FF.lib", typical = "build/lookup_bank_eco/views/lookup_bank_TT.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# The RTL takes the banks' chains to the scan ports and ties the outputs of
# the top's own three chains low, as in the base revision.
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after the first global placement"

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
scheme = "other"
from   = ["core_rst_n", "mgmt_rst_n"]
to     = ["bank*", "merge*", "u_select.*", "u_lanes.*", "u_event_input.*", "u_tag_fifo.*", "u_hit_output.*", "u_reg_core.*", "u_reg_mgmt.*"]
modes  = ["func"]
reason = "each synchronizer asserts its output through its flops' clear and releases it two edges after the pin, and the units and banks take that output as a synchronous reset; only the assertion is asynchronous to them, while the whole domain is being reset and ev_ready, hit_valid and reg_ack are held low by their own gates"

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
