# ============================================================================
# spares.tcl  spare cell islands after global placement
# ============================================================================
#
# Islands stand in the level's rows outside the macros' halos (and, at the
# top, inside the spine), so that every point of the rows lies within
# SPARE_REACH_UM, x plus y, of one island, less SPARE_SPREAD_UM for the
# island's own size and legalization. Each island holds one cell of every
# type in SPARE_MIX, with every input on one net from its own tie-low cell,
# so that a change cuts them in metal.
#
# Environment: STAGE_DIR, SPARE_MIX (type cell ...), SPARE_TIE_CELL,
# SPARE_REACH_UM, SPARE_SPREAD_UM, SPARE_HALO_UM with SPARE_HALO_CELLS (the
# blocks that keep a halo), SPARE_SPINE (0 or 1).

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_db $::env(STAGE_DIR)/3_global_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round(($::env(SPARE_REACH_UM) - $::env(SPARE_SPREAD_UM)) * $dbu)}]
set halo  [expr {round($::env(SPARE_HALO_UM) * $dbu)}]

# ----------------------------------------------------------------------------
# Row area and keep-out
# ----------------------------------------------------------------------------

set keep_out {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend blocks $outline
    if {[string match $::env(SPARE_HALO_CELLS) [$master getName]]} {
        lassign $outline x0 y0 x1 y1
        set outline [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
    lappend keep_out $outline
}

# At the top the partitions stand in two rows, and the spine lies between.
set core [$block getCoreArea]
set band_low  [$core yMin]
set band_high [$core yMax]
if {$::env(SPARE_SPINE)} {
    set middle [expr {([$core yMin] + [$core yMax]) / 2}]
    foreach box $blocks {
        lassign $box x0 y0 x1 y1
        if {$y1 < $middle && $y1 > $band_low} {
            set band_low $y1
        }
        if {$y0 > $middle && $y0 < $band_high} {
            set band_high $y0
        }
    }
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The islands must reach every point of the rows where a logic cell can
# come to stand, halos included, since the tree and repair add cells after
# this stage. Points are taken every um along every fourth row, and an
# island may stand on those outside the keep-out.
set point_file $::env(STAGE_DIR)/3_spares_points.txt
set stream [open $point_file w]
set points 0
set sites 0
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {(([$box yMin] - [$core yMin]) / $row_height) % 4 != 3} {
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y < $band_low || $y > $band_high} {
        continue
    }
    for {set x [expr {[$box xMin] + $dbu / 2}]} {$x < [$box xMax]} {incr x $dbu} {
        if {[inside $x $y $blocks]} {
            continue
        }
        set site [expr {![inside $x $y $keep_out]}]
        puts $stream "$x $y $site"
        incr points
        incr sites $site
    }
}
close $stream
puts "spares: $points row points, $sites outside the keep-out, rows [expr {$band_low / double($dbu)}] to [expr {$band_high / double($dbu)}] um"

# ----------------------------------------------------------------------------
# Island centres
# ----------------------------------------------------------------------------

set islands {}
foreach line [split [exec python3 $::env(FLOW_COMMON)/spare_islands.py $point_file $reach 2>@ stdout] "\n"] {
    if {[llength $line] == 2} {
        lappend islands $line
    }
}

# ----------------------------------------------------------------------------
# Island cells
# ----------------------------------------------------------------------------

set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set mix {}
foreach {type cell} $::env(SPARE_MIX) {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        error "spares: no cell $cell"
    }
    lappend mix $type $master
}

# The cells of an island are set in rows of about two and a half um around
# its centre, and the detailed placement after repair makes them legal.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width   [expr {round(2.5 * $dbu)}]
set number 0
set spares 0
foreach centre [lsort -index 1 -integer [lsort -index 0 -integer $islands]] {
    set prefix [format spare_i%02d $number]
    set net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $net
    set members [list $tie]
    foreach {type master} $mix {
        set inst [odb::dbInst_create $block $master ${prefix}_$type]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                [$inst findITerm [$mterm getName]] connect $net
            }
        }
        lappend members $inst
        incr spares
    }

    $net setDoNotTouch 1

    lassign $centre cx cy
    set x [expr {$cx - $row_width / 2}]
    set y [expr {$cy - $site_height}]
    foreach inst $members {
        set width [[$inst getMaster] getWidth]
        if {$x + $width > $cx + $row_width / 2} {
            set x [expr {$cx - $row_width / 2}]
            incr y $site_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {![[$inst getMaster] isSequential]} {
            $inst setDoNotTouch 1
        }
        incr x $width
    }
    incr number
}
global_connect
puts "spares: $number islands, $spares spare cells, $number tie cells"

save_stage 3_spares
