# =============================================================================
# setup.tcl  Lookup bank settings shared by its stages
# =============================================================================

# Bank routes on M1 to M5, so that M6 and up stay free for the top. The
# floorplan sets them again once it has made the tracks.
proc flow_layers {} { set_routing_layers -signal M2-M5 -clock M3-M5 }
if {[llength [[ord::get_db_block] getTrackGrids]]} { flow_layers }

# Scan
# The chains take each clock gate's flops together, as at the top. In strip
# order, about 700 of the 1,310 hold cells of release 1.1 padded scan inputs
# where a chain crossed between gates' branches.
set ::scan_chains 4
set ::scan_order  gated
set ::test_ports  {scan_enable}

# Target density of global placement in the free rows.
set ::place_density 0.60
