# ============================================================================
# macros.tcl  histogram and feature memory placement
# ============================================================================

# The histogram memories stand near the spine edge over the histogram pins,
# facing each other with the update and readout datapath between them. The
# feature memory stands in the north-west corner with its pins towards the
# engines, which take the north half. Every macro pin is on its west side in
# R0, so MY turns the pins east.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]

set site       [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc snap {value origin step} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# The memory pins are M4 rectangles on the 48 nm pitch of the M4 tracks, so
# a memory whose origin is off that grid leaves every pin without an access
# point in detailed routing (DRT-0073). The origin is moved down onto it.
proc track_snap {inst y} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
    set origin [lindex [$grid getGridY] 0]
    set pitch  [expr {[lindex [$grid getGridY] 1] - $origin}]
    set pin_y ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set position [expr {round($y * $dbu)}]
    set offset [expr {($position + $pin_y - $origin) % $pitch}]
    expr {($position - $offset) / double($dbu)}
}

proc place_memory {inst x y orientation} {
    set y [track_snap $inst $y]
    place_macro -macro_name [$inst getName] -location [list $x $y] \
        -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

set hist_west  [find_macro *hist_ram_0*]
set hist_east  [find_macro *hist_ram_1*]
set feature    [find_macro *feature_ram*]

# Histogram pair, centred on the histogram pin group
set edge_margin $::env(SECTOR_PIN_EDGE_MARGIN)
set edge_length [expr {$::env(SECTOR_DIE_WIDTH) - 2 * $edge_margin}]
set hist_centre [expr {$edge_margin + [pin_group_centre histogram] * $edge_length}]
set hist_width  [expr {[[$hist_west getMaster] getWidth] / double($dbu)}]
set hist_gap    $::env(SECTOR_HIST_GAP)
set hist_y      [snap [expr {$core_bottom + $::env(SECTOR_HIST_Y)}] $core_bottom $row_height]

set west_x [snap [expr {$hist_centre - $hist_gap / 2 - $hist_width}] $core_left $site_width]
set east_x [snap [expr {$hist_centre + $hist_gap / 2}] $core_left $site_width]
place_memory $hist_west $west_x $hist_y MY
place_memory $hist_east $east_x $hist_y R0

# Feature memory, flush with the core corner so that no short row is left
# beside it or above it
set feature_height [expr {[[$feature getMaster] getHeight] / double($dbu)}]
set feature_rows   [expr {int(($core_top - $core_bottom - $feature_height) / $row_height)}]
place_memory $feature $core_left [expr {$core_bottom + $feature_rows * $row_height}] MY

# Halo as a placement blockage, which global placement respects too; the taps
# step cuts the rows under it.
set halo [expr {round($::env(SECTOR_MACRO_HALO) * $dbu)}]
foreach inst [list $hist_west $hist_east $feature] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] \
        [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] \
        [expr {min([$box yMax] + $halo, [$core yMax])}]
}

foreach inst [list $hist_west $hist_east $feature] {
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
