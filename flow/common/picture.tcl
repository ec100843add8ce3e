# =============================================================================
# picture.tcl  Layout picture of a stage's DEF
# =============================================================================

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Supply rails and straps would cover the cells, so they are left out.
save_image -width 1600 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
