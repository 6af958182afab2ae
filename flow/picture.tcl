# ===========================================================================
# picture.tcl : picture of a placed level
# ===========================================================================

set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/placed.def

# Supply nets hidden, so that the cells show
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/placed.png
