# ===========================================================================
# floorplan.tcl : daq_top outline, partitions, band, pins and power grid
# ===========================================================================

set report [open $build/floorplan.rpt w]
set block  [ord::get_db_block]
set unit   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# Four partitions in a row on the north edge, west to east by instance name,
# with a channel west of each and one east of the last, and the band below
# them. A strip of rows above them holds the PHY ports' buffers. One row of
# margin all round keeps the grid's vias inside the outline, as in the
# partition.
set partitions [instances_of $partition]
set master     [[lindex $partitions 0] getMaster]
set partition_width  [expr {double([$master getWidth]) / $unit}]
set partition_height [expr {double([$master getHeight]) / $unit}]
set partition_pitch  [expr {$partition_width + $top_channel}]

set band_top [expr {$core_margin_y + [snap_up [expr {$band_height - $core_margin_y}] $row_height]}]
set width    [expr {[llength $partitions] * $partition_pitch + $top_channel}]
set strip_height [expr {$port_strip_rows * $row_height}]
set height   [expr {$band_top + $partition_height + $strip_height + $core_margin_y}]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$width - $core_margin_x}] \
                    [expr {$height - $core_margin_y}]]

make_kit_tracks

puts $report "Outline of daq_top"
puts $report [format "  %-44s %10.2f x %.2f um" "partition" $partition_width $partition_height]
puts $report [format "  %-44s %10.2f um" "channel" $top_channel]
puts $report [format "  %-44s %10.2f um" "band height" $band_top]
puts $report [format "  %-44s %10.2f um" "port buffer strip height" $strip_height]
puts $report [format "  %-44s %10.2f x %.2f um" "outline" $width $height]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------

set index 0
foreach inst $partitions {
    set x [expr {$top_channel + $index * $partition_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $band_top] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set partition_x([$inst getName]) $x
    puts $report [format "  %-44s %10.2f %10.2f" [$inst getName] $x $band_top]
    incr index
}

# ---------------------------------------------------------------------------
# Derandomizer SRAMs
# ---------------------------------------------------------------------------

# Side by side at the band's centre on its south edge, pins facing north,
# bank 0 to the west. The gap between them leads the stream to the pins.
set srams    [instances_of $::env(SRAM)]
set centre   [snap_down [expr {$width / 2}] $site_width]
set sram_x(0) [expr {$centre - $derandomizer_gap / 2 - $sram_width}]
set sram_x(1) [expr {$centre + $derandomizer_gap / 2}]
foreach bank {0 1} {
    set name [[lindex $srams $bank] getName]
    place_macro -macro_name $name -location [list $sram_x($bank) $core_margin_y] -orientation MX -exact
    [lindex $srams $bank] setPlacementStatus FIRM
    puts $report [format "  %-44s %10.2f %10.2f" $name $sram_x($bank) $core_margin_y]
}
set sram_top [expr {$core_margin_y + $sram_height}]

cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# The channels between and beside the partitions carry wires only, so the
# pieces of rows left in them go, and with them their rails. The strip's
# rows above the partitions stay.
remove_rows_between $band_top [expr {$band_top + $partition_height}]

# The partitions' halos leave pieces of the strip's rows over the channels
# that no strap crosses, and the grid can't reach their rails
remove_rows_narrower $strap_pitch

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Each PHY port of the top sits right above the pin of the partition that it
# feeds, one row margin away
set phy_pins 0
foreach inst $partitions {
    foreach iterm [$inst getITerms] {
        if {![string match phy_* [[$iterm getMTerm] getName]]} {
            continue
        }
        set bterms [[$iterm getNet] getBTerms]
        if {[llength $bterms] != 1} {
            error "[$inst getName]/[[$iterm getMTerm] getName] does not meet exactly one port"
        }
        set box [$iterm getBBox]
        set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
        place_pin -pin_name [[lindex $bterms 0] getName] -layer $pin_layer_vertical \
            -location [list $x $height] -force_to_die_boundary
        incr phy_pins
    }
}

# Readout, clocks and control in the gap between the SRAMs, test ports
# west of them, fast commands and the ring's input on the west edge of the
# band, the ring's output on its east edge
set gap_from  [expr {$sram_x(0) + $sram_width + $pin_margin}]
set gap_to    [expr {$sram_x(1) - $pin_margin}]
set readout   [concat [bus_bits ro_data 0 63] ro_valid ro_last ro_ready ro_rate_half]
set clocks    {clk_160 clk_120 clk_80 ring_clk test_clk}
set controls  {rate_half rst_word_n rst_core_n rst_tx_n rst_ring_n}
place_pin_row [concat $readout $clocks $controls] south $pin_layer_vertical $gap_from $gap_to

set tests     [concat test_mode scan_en [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set west_from [expr {$sram_x(0) - $sram_halo - 60.0}]
place_pin_row $tests south $pin_layer_vertical $west_from [expr {$sram_x(0) - $sram_halo}]

set commands  [concat [bus_bits fc_data 0 15] fc_strobe fc_busy]
place_pin_row $commands west $pin_layer_horizontal 40.0 [expr {$band_top - 100.0}]
place_pin_row [concat [bus_bits ring_in_data 0 7] ring_in_valid] west $pin_layer_horizontal \
    [expr {$band_top - 80.0}] [expr {$band_top - 40.0}]
place_pin_row [concat [bus_bits ring_out_data 0 7] ring_out_valid] east $pin_layer_horizontal \
    [expr {$band_top - 80.0}] [expr {$band_top - 40.0}]

puts $report ""
puts $report [format "  %-44s %10d" "PHY pins over their partitions" $phy_pins]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

set swapped [swap_scan_flops scan_en $unswapped_flops]
repair_tie_fanout sg13g2_tielo/L_LO
puts $report [format "  %-44s %10d" "flops swapped to scan" $swapped]

# ---------------------------------------------------------------------------
# Strip over the SRAMs
# ---------------------------------------------------------------------------

# The derandomizer's read buffer takes either bank's data with under a
# nanosecond of the core period left after the SRAM's clock-to-output. The
# modules named in the settings, less the capture halves, are held in the
# strip above the SRAMs, which reaches a little way past them on each side.
set strip [list [expr {$sram_x(0) - $strip_overhang}] [expr {$sram_top + $sram_halo}] \
               [expr {$sram_x(1) + $sram_width + $strip_overhang}] $band_top]
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_unswapped $name $strip_modules] && ![is_unswapped $name $capture_halves]} {
        lappend cells $inst
    }
}
if {[llength $cells] > 0} {
    fence_cells strip $strip $cells
}
puts $report [format "  %-44s %10d" "cells held in the strip over the SRAMs" [llength $cells]]

# ---------------------------------------------------------------------------
# Derandomizer read side
# ---------------------------------------------------------------------------

# Each read buffer bit takes the same bit of both banks, whose pins lie a
# bank width and the gap apart. Left free, the placer put many bits beside
# one bank and ran the other bank's data 900 um. The read registers and
# their input muxes are held over the inner halves of the banks, so that no
# bit lies further than half a bank from either pin.
set read_box [list [expr {$sram_x(0) + $sram_width / 2}] [expr {$sram_top + $sram_halo}] \
                  [expr {$sram_x(1) + $sram_width / 2}] [expr {$sram_top + $sram_halo + $read_fence_height}]]
set read_cells [cells_with_fan_in $read_registers 2]
fence_cells derandomizer_read $read_box $read_cells
puts $report [format "  %-44s %10d" "read buffer cells held over the banks" [llength $read_cells]]

# ---------------------------------------------------------------------------
# Readout stream
# ---------------------------------------------------------------------------

# The stream's output registers follow the read buffer's bits along the
# banks unless held, which spread them over 1,000 um and left ro_ready a
# chain of small buffers to reach them. The stream is held in the gap
# between the banks, over its pins. The fence admits other cells, so that
# the glue between ro_ready and the stream can stay beside it.
set stream_box [list [expr {$sram_x(0) + $sram_width + $sram_halo}] $core_margin_y \
                    [expr {$sram_x(1) - $sram_halo}] [expr {$sram_top + $sram_halo}]]
set stream_cells [cells_with_fan_in $stream_registers 0]
fence_cells readout_stream $stream_box $stream_cells INCLUSIVE
puts $report [format "  %-44s %10d" "stream cells held in the gap" [llength $stream_cells]]

# ---------------------------------------------------------------------------
# Band tracks
# ---------------------------------------------------------------------------

# Expected x range of each kind of band cell, for the count below
set core_left  $core_margin_x
set core_right [expr {$width - $core_margin_x}]
set area_span [dict create \
    west_capture [list $core_left [expr {$sram_x(0) - $sram_halo}]] \
    east_capture [list [expr {$sram_x(1) + $sram_width + $sram_halo}] $core_right] \
    strip        [list $sram_x(0) [expr {$sram_x(1) + $sram_width}]] \
    gap          [list [expr {$sram_x(0) + $sram_width}] $sram_x(1)] \
    west_end     [list $core_left [expr {$core_left + 200.0}]] \
    band         [list $core_left $core_right]]

set cuts {}
foreach inst $partitions {
    set x $partition_x([$inst getName])
    lappend cuts [list $x "[$inst getName] west"] [list [expr {$x + $partition_width / 2}] "[$inst getName] middle"]
    lappend cuts [list [expr {$x + $partition_width}] "[$inst getName] east"]
}
foreach bank {0 1} {
    lappend cuts [list $sram_x($bank) "bank $bank west"] [list [expr {$sram_x($bank) + $sram_width}] "bank $bank east"]
}
lappend cuts [list $centre "centre"]

# Over the SRAMs only Metal5 is free, less the straps of their grid
set metal5_blocked [expr {$sram_height * 2 * $sram_strap_width / $sram_strap_pitch}]
write_band_tracks $build/band_tracks.rpt [lsort -real -index 0 $cuts] $band_areas $area_span \
    $band_top [list [list $sram_x(0) [expr {$sram_x(0) + $sram_width}]] \
                   [list $sram_x(1) [expr {$sram_x(1) + $sram_width}]]] $sram_top $metal5_blocked

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# The band's TopMetal1 straps continue the partitions' straps on the same
# pitch and offset, and end on them at the partitions' south edges
set top_offset [expr {fmod($top_channel + $strap_offset, $strap_pitch)}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $top_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
    -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

set joined [join_straps_to_pins $partitions TopMetal1 20.0 $strap_width]
puts $report [format "  %-44s %10d" "band straps joined to partition pins" $joined]

close $report
