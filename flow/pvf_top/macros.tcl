# ============================================================================
# macros.tcl  partition and PLL placement, halo and keep-outs
# ============================================================================

set pll_halo $::env(TOP_PLL_HALO)
set sectors  {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        pvf_pll    { set pll $inst }
        pvf_sector { lappend sectors $inst }
    }
}

# ----------------------------------------------------------------------------
# PLL at the centre of the spine
# ----------------------------------------------------------------------------

set pll_w [expr {[[$pll getMaster] getWidth] / double($dbu)}]
set pll_h [expr {[[$pll getMaster] getHeight] / double($dbu)}]
set pll_x [expr {round(($die_w - $pll_w) / 2.0 / $site_w) * $site_w}]
set pll_y [expr {round((($spine_y0 + $spine_y1) - $pll_h) / 2.0 / $row_h) * $row_h}]
place_macro -macro_name [$pll getName] -location [list $pll_x $pll_y] -orientation R0
$pll setPlacementStatus FIRM

set pll_box [$pll getBBox]
set keep_out [list \
    [expr {[$pll_box xMin] - round($pll_halo * $dbu)}] \
    [expr {[$pll_box yMin] - round($pll_halo * $dbu)}] \
    [expr {[$pll_box xMax] + round($pll_halo * $dbu)}] \
    [expr {[$pll_box yMax] + round($pll_halo * $dbu)}]]

# The halo is cut from the rows before the partitions are placed, because
# cut_rows takes one halo for every placed macro and the spine rows must run
# up to the partition edges.
suppress_message TAP 32
cut_rows -halo_width_x $pll_halo -halo_width_y $pll_halo
unsuppress_message TAP 32

# No signal wire below M7 over the PLL and its halo
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keep_out
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Sectors 0 to 3 form the north row and 4 to 7 the south row, west to east.
# The south row is the same abstract in MX, so that every copy has its pins
# on the spine edge in the same west-to-east order.
foreach inst $sectors {
    regexp {(\d+)$} [$inst getName] -> index
    set x [expr {$edge_x + ($index % 4) * $column_pitch}]
    if {$index < 4} {
        set y      $spine_y1
        set orient R0
    } else {
        set y      [expr {$spine_y0 - $sector_h}]
        set orient MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# Every signal pin of every copy must lie on the spine edge and on an M5
# track of the top, in R0 and in MX alike.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
set m5_x0    [lindex [$m5_grid getGridPatternX 0] 0]
set m5_pitch [lindex [$m5_grid getGridPatternX 0] 2]
set off_edge  0
set off_track 0
foreach inst $sectors {
    set box [$inst getBBox]
    set edge_y [expr {[string match *MX* [$inst getOrient]] ? [$box yMax] : [$box yMin]}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] != $edge_y && [$pin_box yMax] != $edge_y} {
            incr off_edge
        }
        set xc [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {($xc - $m5_x0) % $m5_pitch} {
            incr off_track
        }
    }
}
puts "partitions: [llength $sectors] placed, $off_edge pins off the spine edge, $off_track pins off the M5 tracks"
if {$off_edge > 0} {
    error "partition pins off the spine edge"
}
