# ===========================================================================
# stream.tcl : GDS of a routed level by the router
# ===========================================================================

set build $::env(BUILD_DIR)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $build/final.def

# The SRAM's bit-cell kit and a partition of the top have no layout here. A
# partition's own GDS is merged in later under the same cell name.
set empty [join $::env(EMPTY_CELLS) |]

write_gds -tech $::env(KLAYOUT_TECH) -layer_map $::env(LAYER_MAP) -cells $::env(CELL_GDS) \
    -allow_empty "^($empty)\$" $build/final.gds
