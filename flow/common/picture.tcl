# =============================================================================
# picture.tcl  Layout picture of a stage's DEF
# =============================================================================

foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)

# Supply rails and straps would cover the cells, so they are left out, and
# so are the placement regions. A close-up names its area in um.
set options {}
if {[info exists ::env(FLOW_IMAGE_AREA)] && $::env(FLOW_IMAGE_AREA) ne ""} {
    lappend options -area $::env(FLOW_IMAGE_AREA)
}
save_image -width 1600 {*}$options \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Regions false} \
    $::env(FLOW_IMAGE)
