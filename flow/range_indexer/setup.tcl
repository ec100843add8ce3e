# =============================================================================
# setup.tcl  Indexer top settings shared by its stages
# =============================================================================

# The top's cells reach their pins on the lower layers in the bands, channels
# and spine, while above the banks only M6 and M7 are open to its signals.
# M8 and M9 carry power. The floorplan sets the layers again once it has made
# the tracks.
proc flow_layers {} { set_routing_layers -signal M2-M7 -clock M4-M7 }
if {[llength [[ord::get_db_block] getTrackGrids]]} { flow_layers }

# Scan
# The bank's own flow frees scan_enable, but at the top its tree reaches
# every register and would be timed at the core period, which shift never
# runs at. It stays held here, as in functional sign-off, and the scan inputs
# of the registers keep their hold checks either way.
set ::scan_first_chain  32
set ::scan_chain_clocks {core_clk core_clk mgmt_clk}
# No chain ends on the first flop of a synchronizer, of a bit or of a reset.
set ::scan_not_last     {*_sync.first* *_reset.first*}
set ::scan_order        gated
# The top's chains meet their scan ports through gates on scan_mode, as the
# banks' chains do in the RTL, since a chain's ends can lie anywhere in the
# spine and missed the ports' functional budgets by up to 56 ps.
set ::scan_port_gate    {scan_mode AND2x2_ASAP7_75t_R}
set ::test_ports        {}
# The scan enable reaches every flop and clock gate of the top. Held by case
# analysis, it got no buffer tree, and 63 pins saw 363 ps of slew against
# the 320 ps limit at sign-off.
set ::repair_free_ports {scan_enable scan_mode}

# Target density of global placement. The top's cells fill about 12% of the
# rows outside the banks. A low target spreads them, so that the buses that
# enter the spine find room on M2 to M5 beside the cells.
set ::place_density 0.45

# The merge's lane multiplexers draw all 32 ID words of the banks into the
# middle of the spine, where the first global route asked for up to 150% of
# the tracks. The placer spreads the cells of such places when it estimates
# their routes as it goes.
set ::place_routability 1
