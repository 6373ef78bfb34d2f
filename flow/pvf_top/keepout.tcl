# ============================================================================
# keepout.tcl  signal wires below M7 over the PLL and its halo
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TOP_PLL_HALO) * $dbu)}]
set pll_box [[$block findInst u_pll] getBBox]
set x0 [expr {[$pll_box xMin] - $halo}]
set y0 [expr {[$pll_box yMin] - $halo}]
set x1 [expr {[$pll_box xMax] + $halo}]
set y1 [expr {[$pll_box yMax] + $halo}]
set blocked {M1 M2 M3 M4 M5 M6}

# A via counts on both of its layers, and a shape counts when it reaches
# into the area, not when it only touches its edge.
proc shape_layers {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    }
    list [[$shape getTechLayer] getName]
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set offenders [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
            continue
        }
        foreach layer [shape_layers $shape] {
            if {$layer in $blocked} {
                dict incr offenders [$net getName]
            }
        }
    }
}

set report [open $::env(STAGE_DIR)/reports/final_keepout.txt w]
puts $report [format "keep-out %.3f %.3f %.3f %.3f um on %s: %d nets, %d shapes" \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [join $blocked {, }] [dict size $offenders] \
    [tcl::mathop::+ 0 {*}[dict values $offenders]]]
dict for {name count} $offenders {
    puts $report "  $name $count"
}
close $report
if {[dict size $offenders]} {
    error "[dict size $offenders] signal nets have wires below M7 over the PLL or its halo"
}
