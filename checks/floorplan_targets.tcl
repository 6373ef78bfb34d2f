# ============================================================================
# floorplan_targets.tcl  utilization, channels, aspect and Vt share
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[string match *.odb $::env(LAYOUT)]} {
    read_db $::env(LAYOUT)
} else {
    read_def $::env(LAYOUT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set failures 0

proc result {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

#   name                 value
set limits {
    utilization_pct       52.0
    utilization_tolerance 1.0
    channel_um            12.0
    aspect                2.0
    aspect_tolerance      0.2
    slvt_pct              35.0
}
dict for {name value} $limits {
    set $name $value
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Fill and decap cells are left out of both the cell count and the area.
set used  0.0
set cells 0
set slvt  0
set sectors {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        if {$name eq "pvf_sector"} {
            lappend sectors $inst
        }
        continue
    }
    if {[string match TAPCELL* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}

set share [expr {100.0 * $slvt / max(1, $cells)}]
result [expr {$cells > 0 && $share <= $slvt_pct}] \
    [format "%s SLVT share %.1f%% (%d of %d cells) is at most %.0f%%" $level $share $slvt $cells $slvt_pct]

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

if {$level eq "pvf_sector"} {
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    result [expr {abs($utilization - $utilization_pct) <= $utilization_tolerance}] \
        [format "utilization of cells, taps and macros %.1f%% is within %.1f of %.0f%%" \
            $utilization $utilization_tolerance $utilization_pct]
}

# ----------------------------------------------------------------------------
# Die and channels
# ----------------------------------------------------------------------------

if {$level eq "pvf_top"} {
    set die [$block getDieArea]
    set ratio [expr {[$die dx] / double([$die dy])}]
    result [expr {abs($ratio - $aspect) <= $aspect_tolerance}] \
        [format "die %.1f x %.1f um, aspect %.2f is within %.1f of %.1f" \
            [um [$die dx]] [um [$die dy]] $ratio $aspect_tolerance $aspect]

    result [expr {[llength $sectors] == 8}] "[llength $sectors] partitions placed, 8 expected"

    # Rows are told apart by the partitions' lower edges. Within a row the
    # channel is the gap between neighbours from west to east.
    set rows [dict create]
    foreach inst $sectors {
        dict lappend rows [[$inst getBBox] yMin] $inst
    }
    result [expr {[dict size $rows] == 2}] "partitions stand in [dict size $rows] rows, 2 expected"
    dict for {y row} $rows {
        set row [lsort -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
        for {set index 1} {$index < [llength $row]} {incr index} {
            set west [lindex $row [expr {$index - 1}]]
            set east [lindex $row $index]
            set gap  [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
            result [expr {$gap >= 0 && $gap <= $channel_um}] \
                [format "channel %s to %s is %.2f um, at most %.0f" \
                    [$west getName] [$east getName] $gap $channel_um]
        }
    }

    # The two rows face each other across the spine and line up in x.
    set keys [lsort -integer [dict keys $rows]]
    if {[llength $keys] == 2} {
        set south [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $keys 0]]]
        set north [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows [lindex $keys 1]]]
        set offsets [lmap a $south b $north {
            expr {abs([[$a getBBox] xMin] - [[$b getBBox] xMin])}
        }]
        result [expr {[tcl::mathfunc::max {*}$offsets] == 0}] "north and south partitions line up in columns"
    }
}

puts "floorplan targets $level: $failures failures"
exit [expr {$failures > 0}]
