# ===========================================================================
# floorplan.tcl : link_pair outline, SRAM column, pins and power grid
# ===========================================================================

set report [open $build/floorplan.rpt w]

# ---------------------------------------------------------------------------
# SRAM column
# ---------------------------------------------------------------------------

# Each SRAM is known by the rd_data slice that its read data reaches.
# Slots 0 and 1 are SRAM 0 and 1 of link a, slots 2 and 3 those of link b.
set srams [macro_slots $::env(SRAM) {A_DOUT[0]} rd_data 64]

# North to south: link a SRAM 0 (R0, pins down), its channel, link a SRAM 1
# (MX, pins up), then the same for link b, whose SRAM 1 sits on the south
# edge of the core. Each step is rounded up to the rows.
proc row_up {y} {
    global core_margin_y row_height
    expr {$core_margin_y + [snap_up [expr {$y - $core_margin_y}] $row_height]}
}
set sram_step   [expr {$sram_height + 2 * $sram_halo}]
set sram_y(3)   $core_margin_y
set sram_y(2)   [row_up [expr {$sram_y(3) + $sram_step + $link_channel}]]
set sram_y(1)   [row_up [expr {$sram_y(2) + $sram_step}]]
set sram_y(0)   [row_up [expr {$sram_y(1) + $sram_step + $link_channel}]]
set core_top    [row_up [expr {$sram_y(0) + $sram_height}]]
set height      [expr {$core_top + $core_margin_y}]
set orientation {0 R0 1 MX 2 R0 3 MX}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Width from the starting utilization of the scan netlist plus the SRAMs
# with their halos, over the height of the column. The margin of one row
# keeps the grid's vias at the outer rails inside the outline.
#
# At the top a partition and its channel span a whole number of strap
# pitches, so that one grid of the top meets every partition's straps.
set cell_area    [scan_cell_area $unswapped_flops]
set sram_area    [expr {4 * ($sram_width + 2 * $sram_halo) * $sram_step}]
set needed_width [expr {($cell_area / $start_utilization + $sram_area) / $height}]
set width        [expr {[snap_up [expr {$needed_width + 2 * $core_margin_x + $top_channel}] \
                             $strap_pitch] - $top_channel}]
set core_width   [expr {$width - 2 * $core_margin_x}]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] $core_top]

make_kit_tracks

puts $report "Outline of link_pair"
puts $report [format "  %-44s %12.1f um2" "standard cells with scan flops" $cell_area]
puts $report [format "  %-44s %12.2f" "starting utilization" $start_utilization]
puts $report [format "  %-44s %12.1f um2" "4 SRAMs with $sram_halo um halos" $sram_area]
puts $report [format "  %-44s %12.2f um" "height of the SRAM column" $height]
puts $report [format "  %-44s %12.2f um" "width = (cells / util + SRAMs) / height" $needed_width]
puts $report [format "  %-44s %12.2f um" "width on the top's strap grid" $width]
puts $report [format "  %-44s %12.2f" "utilization of the rows" [expr {$cell_area / ($core_width * ($core_top - $core_margin_y) - $sram_area)}]]
puts $report [format "  %-44s %12.1f um2" "outline" [expr {$width * $height}]]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------

set sram_x      [expr {$core_margin_x + [snap_down [expr {($core_width - $sram_width) / 2}] $site_width]}]
set west_column [expr {$sram_x - $sram_halo}]
set east_column [expr {$sram_x + $sram_width + $sram_halo}]

puts $report ""
puts $report [format "  %-36s %-6s %10s %10s" SRAM orient x_um y_um]
foreach slot {0 1 2 3} {
    set name [[dict get $srams $slot] getName]
    place_macro -macro_name $name -location [list $sram_x $sram_y($slot)] \
        -orientation [dict get $orientation $slot] -exact
    [dict get $srams $slot] setPlacementStatus FIRM
    puts $report [format "  %-36s %-6s %10.2f %10.2f" $name [dict get $orientation $slot] $sram_x $sram_y($slot)]
}

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# PHY pins on the north edge over their link's logic column, in PHY order
foreach {link low column_from column_to} [list a 0 0 $west_column b 1 $east_column $width] {
    set pins [concat \
        [bus_bits phy_rx_data [expr {32 * $low}] [expr {32 * $low + 31}]] \
        [list "phy_bitslip\[$low\]"] \
        [bus_bits phy_tx_data [expr {32 * $low}] [expr {32 * $low + 31}]]]
    place_pin_row $pins north $pin_layer_vertical \
        [expr {$column_from + $pin_margin}] [expr {$column_to - $pin_margin}]
}

# Read data leaves under each link's column. The BX, fast-command, clock,
# reset and test pins share the west column, clocks nearest the middle.
set controls [concat \
    bx_word bx_core [bus_bits bx_count 0 8] \
    [bus_bits fc_data 0 15] fc_strobe \
    rate_half rst_word_n rst_core_n rst_tx_n rst_ring_n \
    test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7] \
    clk_ring clk_tx clk_word clk_core]
place_pin_row [concat [bus_bits rd_data 0 127] $controls] south $pin_layer_vertical \
    $pin_margin [expr {$west_column - $pin_margin}]
place_pin_row [bus_bits rd_data 128 255] south $pin_layer_vertical \
    [expr {$east_column + $pin_margin}] [expr {$width - $pin_margin}]

# The ring passes at the same height on both sides, low down, so that the
# hop between neighbours crosses one channel of the top
set ring_in  [concat [bus_bits ring_in_data 0 7] ring_in_valid]
set ring_out [concat [bus_bits ring_out_data 0 7] ring_out_valid]
place_pin_row $ring_in  west $pin_layer_horizontal 20.0 40.0
place_pin_row $ring_out east $pin_layer_horizontal 20.0 40.0

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

# Swapped ahead of the grid: the kit's own scan replacement crashes once the
# grid stands. Each tie-low load then gets its own tie cell.
set swapped [swap_scan_flops scan_en $unswapped_flops]
repair_tie_fanout sg13g2_tielo/L_LO

puts $report ""
puts $report [format "  %-44s %12d" "flops swapped to scan" $swapped]

# ---------------------------------------------------------------------------
# Latency buffers
# ---------------------------------------------------------------------------

# The SRAM's clock-to-output at the slow corner leaves under a nanosecond of
# the core period for the read registers, so each link's buffer (the module
# two levels above its SRAMs) is held in its channel, which opens into the
# link's own column
foreach {link upper lower from to} [list \
        a 0 1 [expr {$sram_x - $channel_mouth}] [expr {$sram_x + $sram_width}] \
        b 2 3 $sram_x [expr {$sram_x + $sram_width + $channel_mouth}]] {
    set cells   [module_cells [dict get $srams $upper] 2]
    set channel [list $from [expr {$sram_y($lower) + $sram_height + $sram_halo}] \
                     $to [expr {$sram_y($upper) - $sram_halo}]]
    fence_cells buffer_$link $channel $cells
    puts $report [format "  %-44s %12d" "buffer cells held in channel $link" [llength $cells]]
}

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# TopMetal1 straps over the full height are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Horizontal Metal5 straps across the partition, each midway between two
# rails and clear of the via stacks. They form a grid of their own, since
# pdngen takes straps parallel to the rails for a gap in the rails' grid.
define_pdn_grid -name metal5 -voltage_domains CORE
add_pdn_stripe -grid metal5 -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
    -offset $metal5_strap_offset -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}]
add_pdn_connect -grid metal5 -layers {Metal5 TopMetal1}

# The SRAMs' supply pins run upright on Metal4, so horizontal Metal5 straps
# cross them and meet the TopMetal1 straps
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

close $report
