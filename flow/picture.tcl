# ============================================================================
# picture.tcl    Layout picture of the final DEF
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid, signal wires and fill hide the macros and the clock
# tree, so they are left out.
save_image -width $picture_width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Instances/Physical/Fill\ cell false} \
    $::env(PICTURE_FILE)
