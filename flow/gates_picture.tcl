# ===========================================================================
# gates_picture.tcl : routed level with its clock gate cells alone
# ===========================================================================

set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/final.def

# The picture is drawn without a window, where nothing can be highlighted,
# so the other standard cells are taken out of this session's copy. The
# gates and their copies are the kit's clock gate cells.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[string match sg13g2_*lgcp* [$master getName]]} {
        incr kept
        continue
    }
    odb::dbInst_destroy $inst
}
if {$kept == 0} {
    error "gates_picture: no clock gate cell in $build/final.def"
}
puts "clock gate cells drawn: $kept"

save_image -width $::env(WIDTH) -display_option {Nets/Signal false} -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} -display_option {Nets/Clock false} $build/gates.png
