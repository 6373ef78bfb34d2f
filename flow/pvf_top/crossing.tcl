# ============================================================================
# crossing.tcl  west-east wires and tracks past the PLL
# ============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {![info exists route_stage]} {
    set route_stage 4_place
}
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TOP_PLL_HALO) * $dbu)}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pvf_pll"} {
        set pll_box [$inst getBBox]
    }
}
set keep_y0 [expr {[$pll_box yMin] - $halo}]
set keep_y1 [expr {[$pll_box yMax] + $halo}]
set cut_x   [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]

set spine_y0 {}
set spine_y1 {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {$spine_y0 eq "" || [$box yMin] < $spine_y0} { set spine_y0 [$box yMin] }
    if {$spine_y1 eq "" || [$box yMax] > $spine_y1} { set spine_y1 [$box yMax] }
}

# ----------------------------------------------------------------------------
# Nets with pins on both sides of the PLL's centre line
# ----------------------------------------------------------------------------

set crossing 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set x [lindex [[$iterm getInst] getLocation] 0]
        }
        if {$x < $cut_x} { set west 1 } else { set east 1 }
    }
    foreach bterm [$net getBTerms] {
        if {[[$bterm getBBox] xMin] < $cut_x} { set west 1 } else { set east 1 }
    }
    incr crossing [expr {$west && $east}]
}

# ----------------------------------------------------------------------------
# Routed wires across the PLL's centre line
# ----------------------------------------------------------------------------

# A guide on a horizontal layer that spans the centre line of the PLL, in the
# spine above or below the halo, is one wire past the PLL.
set report [open $::env(STAGE_DIR)/reports/${route_stage}_route.txt w]
puts $report [format "%-28s %6d" "nets across the PLL" $crossing]
foreach layer_name {M2 M4 M6 M7} {
    set layer [$tech findLayer $layer_name]
    set wires 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$guide getLayer] ne $layer || [$box xMin] > $cut_x || [$box xMax] <= $cut_x} {
                continue
            }
            if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1} {
                incr wires
            }
        }
    }
    set tracks 0
    if {[$layer getDirection] eq "HORIZONTAL"} {
        foreach y [[$block findTrackGrid $layer] getGridY] {
            if {($y > $spine_y0 && $y < $keep_y0) || ($y > $keep_y1 && $y < $spine_y1)} {
                incr tracks
            }
        }
    }
    puts $report [format "%-28s %6d wires %6d tracks" "past the PLL on $layer_name" $wires $tracks]
}

# The router writes the congestion file only where overflow remains.
set congestion $::env(STAGE_DIR)/reports/${route_stage}_congestion.rpt
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {\S} [read $file]]
    close $file
}
puts $report [format "%-28s %6d" "overflow report lines" $overflow]
close $report
