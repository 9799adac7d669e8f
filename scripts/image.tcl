# ==========================================================================
# image.tcl : layout picture of a saved stage
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FFU_IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(FFU_IMAGE_DEF)

# Supply wires hidden, so that the placed cells show. The picture is drawn
# three times too wide and shrunk after, since cells under a pixel are not
# drawn at all.
save_image -width 2400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FFU_IMAGE_PNG)
