# ============================================================================
# decap_fill.tcl  decap and filler cells in the free row sites
# ============================================================================

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Runs of empty sites as {row first_site site_count}. Every placed instance
# and every hard placement blockage takes the sites under it.
proc free_site_runs {block} {
    set rows_at [dict create]
    foreach row [$block getRows] {
        dict lappend rows_at [[$row getBBox] yMin] $row
    }
    set row_ys [lsort -integer [dict keys $rows_at]]

    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set taken [dict create]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[dict exists $rows_at $y0]} {
            set top_y [[[lindex [dict get $rows_at $y0] 0] getBBox] yMax]
            if {$y1 <= $top_y} {
                dict lappend taken $y0 [list $x0 $x1]
                continue
            }
        }
        foreach y $row_ys {
            set top_y [[[lindex [dict get $rows_at $y] 0] getBBox] yMax]
            if {$y < $y1 && $top_y > $y0} {
                dict lappend taken $y [list $x0 $x1]
            }
        }
    }

    set runs {}
    dict for {y rows} $rows_at {
        set spans [expr {[dict exists $taken $y] ? [lsort -integer -index 0 [dict get $taken $y]] : {}}]
        foreach row $rows {
            set origin [lindex [$row getOrigin] 0]
            set pitch  [$row getSpacing]
            set count  [$row getSiteCount]
            set next 0
            foreach span $spans {
                lassign $span x0 x1
                set first [expr {max(0, ($x0 - $origin) / $pitch)}]
                set last  [expr {min($count, ($x1 - $origin + $pitch - 1) / $pitch)}]
                if {$last <= 0 || $first >= $count} {
                    continue
                }
                if {$first > $next} {
                    lappend runs [list $row $next [expr {$first - $next}]]
                }
                set next [expr {max($next, $last)}]
            }
            if {$next < $count} {
                lappend runs [list $row $next [expr {$count - $next}]]
            }
        }
    }
    return $runs
}

proc site_run_area {runs} {
    set area 0.0
    foreach run $runs {
        lassign $run row first count
        set area [expr {$area + $count * double([$row getSpacing]) * [[$row getBBox] dy]}]
    }
    return $area
}

# ----------------------------------------------------------------------------
# Decap placement
# ----------------------------------------------------------------------------

# Widest decaps for every run length up to the longest run. A run of an odd
# number of sites keeps one site for fill, since the narrowest decap takes
# four and every width is even.
proc decap_choices {widths longest} {
    set best   [lrepeat [expr {$longest + 1}] 0]
    set choice [lrepeat [expr {$longest + 1}] 0]
    for {set length 1} {$length <= $longest} {incr length} {
        lset best $length [lindex $best [expr {$length - 1}]]
        foreach width $widths {
            if {$width > $length} {
                continue
            }
            set sum [expr {$width + [lindex $best [expr {$length - $width}]]}]
            if {$sum > [lindex $best $length]} {
                lset best $length $sum
                lset choice $length $width
            }
        }
    }
    return $choice
}

# The sign-off measures a decap to the nearest tap along its wells, so only
# sites within reach of a tap of the same row get decaps. Rows without a tap
# (short rows beside macros) keep plain fill.
proc row_tap_spans {block} {
    set taps [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set box [$inst getBBox]
            dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    return $taps
}

proc place_decaps {block runs masters reach_um} {
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set taps  [row_tap_spans $block]

    set pitch [[lindex [$block getRows] 0] getSpacing]
    set by_width [dict create]
    foreach name $masters {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "decap cell $name has no LEF view"
        }
        dict set by_width [expr {[$master getWidth] / $pitch}] $master
    }
    set widths [lsort -integer -decreasing [dict keys $by_width]]

    # Each run is cut to the sites within reach of its row's taps.
    set pieces {}
    set longest 0
    foreach run $runs {
        lassign $run row first count
        set box    [$row getBBox]
        set origin [lindex [$row getOrigin] 0]
        if {![dict exists $taps [$box yMin]]} {
            continue
        }
        set cover {}
        foreach tap [dict get $taps [$box yMin]] {
            lassign $tap x0 x1
            if {$x1 <= [$box xMin] || $x0 >= [$box xMax]} {
                continue
            }
            set from [expr {max($first, ($x1 - $reach - $origin + $pitch - 1) / $pitch)}]
            set to   [expr {min($first + $count, ($x0 + $reach - $origin) / $pitch)}]
            if {$to > $from} {
                lappend cover [list $from $to]
            }
        }
        set next -1
        foreach span [lsort -integer -index 0 $cover] {
            lassign $span from to
            set from [expr {max($from, $next)}]
            if {$to <= $from} {
                continue
            }
            if {$from == $next && [llength $pieces]} {
                lset pieces end 2 [expr {$to - [lindex $pieces end 1]}]
            } else {
                lappend pieces [list $row $from [expr {$to - $from}]]
            }
            set next $to
            set longest [expr {max($longest, [lindex $pieces end 2])}]
        }
    }

    set choice [decap_choices $widths $longest]
    set index 0
    foreach piece $pieces {
        lassign $piece row first count
        set origin [$row getOrigin]
        set site $first
        while {$count > 0} {
            set width [lindex $choice $count]
            if {$width == 0} {
                incr count -1
                continue
            }
            while {[$block findInst DECAP_$index] ne "NULL"} {
                incr index
            }
            set inst [odb::dbInst_create $block [dict get $by_width $width] DECAP_$index]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {[lindex $origin 0] + $site * $pitch}] [lindex $origin 1]
            $inst setPlacementStatus PLACED
            incr site $width
            incr count -$width
        }
    }
}

# ----------------------------------------------------------------------------
# Router check
# ----------------------------------------------------------------------------

# The layers that a decap draws on, with the cut layer above each
proc master_layers {names} {
    set layers {}
    foreach name $names {
        set master [[ord::get_db] findMaster $name]
        set boxes [$master getObstructions]
        foreach term [$master getMTerms] {
            foreach pin [$term getMPins] {
                lappend boxes {*}[$pin getGeometry]
            }
        }
        foreach box $boxes {
            set layer [$box getTechLayer]
            lappend layers [$layer getName]
            if {[$layer getType] eq "ROUTING" && [$layer getUpperLayer] ne "NULL"} {
                lappend layers [[$layer getUpperLayer] getName]
            }
        }
    }
    lsort -unique $layers
}

# Decaps carry M1 inside the cell, which can break spacing to routed pin
# access. Each decap that a marker of the router's checker touches on one of
# its layers is taken out, its sites get fill, and the check runs again
# until no marker touches a decap. Returns the markers of the last check and
# the decaps taken out.
proc drop_flagged_decaps {block decap_cells fill_cells report rounds} {
    set dbu    [$block getDbUnitsPerMicron]
    set height [[[lindex [$block getRows] 0] getBBox] dy]
    set layers [master_layers $decap_cells]
    set number {\s*([-0-9.]+)\s*}
    set dropped 0
    for {set round 1} {$round <= $rounds} {incr round} {
        global_connect
        drt::check_drc -output_file $report -marker_name decap_check
        set category [$block findMarkerCategory decap_check]
        set stored [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
        set stream [open $report]
        set markers [regexp -all -inline "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" [read $stream]]
        close $stream
        if {[llength $markers] != 6 * $stored} {
            error "read [expr {[llength $markers] / 6}] of the checker's $stored markers in $report"
        }

        set decaps [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $decap_cells} {
                dict lappend decaps [[$inst getBBox] yMin] $inst
            }
        }
        set flagged [dict create]
        foreach {match x0 y0 x1 y1 layer} $markers {
            if {$layer ni $layers} {
                continue
            }
            lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
            dict for {y insts} $decaps {
                if {$y > $y1 || $y + $height < $y0} {
                    continue
                }
                foreach inst $insts {
                    set box [$inst getBBox]
                    if {[$box xMin] <= $x1 && [$box xMax] >= $x0} {
                        dict set flagged [$inst getName] $inst
                    }
                }
            }
        }
        if {[dict size $flagged] == 0} {
            return [list $stored $dropped]
        }

        dict for {name inst} $flagged {
            odb::dbInst_destroy $inst
        }
        incr dropped [dict size $flagged]
        filler_placement $fill_cells
    }
    error "decaps still touch markers of the router's checker after $rounds rounds"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# An empty site breaks the wells and implants of its row.
proc check_rows_filled {block} {
    set left [free_site_runs $block]
    if {[llength $left]} {
        set dbu [$block getDbUnitsPerMicron]
        lassign [lindex $left 0] row first count
        error [format "fill leaves %d runs of free sites (%.3f um2), the first in row %s at site %d" \
            [llength $left] [expr {[site_run_area $left] / $dbu / $dbu}] [$row getName] $first]
    }
}

proc fill_rows {decap_cells fill_cells reach_um report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set runs  [free_site_runs $block]
    set free_area [expr {[site_run_area $runs] / $dbu / $dbu}]

    place_decaps $block $runs $decap_cells $reach_um
    filler_placement $fill_cells
    lassign [drop_flagged_decaps $block $decap_cells $fill_cells $report 4] markers dropped

    check_rows_filled $block

    set counts [dict create decap 0 filler 0]
    set areas  [dict create decap 0.0 filler 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[lsearch -exact $decap_cells $name] >= 0} {
            set kind decap
        } elseif {[lsearch -exact $fill_cells $name] >= 0} {
            set kind filler
        } else {
            continue
        }
        dict incr counts $kind
        dict set areas $kind [expr {[dict get $areas $kind] + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    puts [format "fill: decap %d cells %.1f um2 (%.1f%% of free row area), filler %d cells %.1f um2" \
        [dict get $counts decap] [dict get $areas decap] [expr {100 * [dict get $areas decap] / $free_area}] \
        [dict get $counts filler] [dict get $areas filler]]
    puts [format "decap check: %d decaps swapped for fill, %d router markers left, free row area %.1f um2" \
        $dropped $markers $free_area]
}
