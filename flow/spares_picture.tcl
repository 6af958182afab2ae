# ===========================================================================
# spares_picture.tcl : placed level with its spare cells alone
# ===========================================================================

set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/placed.def

# The picture is drawn without a window, where nothing can be highlighted,
# so the other standard cells are taken out of this session's copy
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width $::env(WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $build/spares.png
