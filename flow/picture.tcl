# ===========================================================================
# picture.tcl : picture of a placed or routed level
# ===========================================================================

set build   $::env(BUILD_DIR)
set picture $::env(PICTURE)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/$picture.def

# Supply nets hidden, so that the cells and wires show
save_image -width $::env(WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $build/$picture.png
