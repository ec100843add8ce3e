# =============================================================================
# place_seed.tcl  Wire-length placement that orders the scan chains
# =============================================================================

source flow/common/setup.tcl

source flow/$::flow_block/place.tcl

# The chains are stitched from these places. Timing is left out, as the
# unstitched scan inputs would only distort it.
global_placement -density $::place_density -skip_io
flow_lift_density_limits

flow_hook before_save
flow_save
