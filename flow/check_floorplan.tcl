# ============================================================================
# check_floorplan.tcl  pvf_sector placement against floorplan and scan targets
# ============================================================================

# Usage: DEF=<placed.def> openroad -exit check_floorplan.tcl
# The settings are read from the environment that the Makefile exports.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {ok text} {
    global failures
    if {$ok} {
        puts "PASS  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc um {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target    52.0
set utilization_tolerance 1.0
set least_halo            2.0
set chain_target          4
set top_layer             M6
set orientations {
    *hist_ram_0* MY
    *hist_ram_1* R0
    *feature_ram* MY
}

# West-to-east port order of the partition's spine edge
set pin_groups {
    {clk clk_ring rst_n rst_ring_n}
    {trk_valid trk_last trk_data}
    {hist_ready hist_start hist_valid hist_data}
    {vtx_valid vtx_bin vtx_epoch}
    {score_valid score_last score_data}
    {ring_in ring_shift ring_update ring_both_rst ring_out}
    {test_mode scan_en scan_in scan_out}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

result [expr {$::env(SECTOR_UTIL_TARGET) == $utilization_target}] \
    "utilization setting $::env(SECTOR_UTIL_TARGET)% is the target $utilization_target%"
result [expr {$::env(SECTOR_MAX_LAYER) eq $top_layer}] \
    "top routing layer setting $::env(SECTOR_MAX_LAYER) is $top_layer"
result [expr {$::env(SECTOR_SCAN_CHAINS) == $chain_target}] \
    "scan chain setting $::env(SECTOR_SCAN_CHAINS) is $chain_target"
result [expr {$::env(SECTOR_MACRO_HALO) >= $least_halo}] \
    "macro halo setting $::env(SECTOR_MACRO_HALO) um is at least $least_halo um"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set used 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {[string match SDFH* [$master getName]]} {
        lappend flops $inst
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "utilization %.1f%% is within %.1f of %.1f%%" $utilization \
        $utilization_tolerance $utilization_target]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

result [expr {[llength $macros] == 3}] "[llength $macros] macros, 3 expected"
foreach {pattern orientation} $orientations {
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    set ok [expr {[llength $found] == 1}]
    if {$ok} {
        set inst [$block findInst [lindex $found 0]]
        set ok [expr {[$inst getOrient] eq $orientation}]
    }
    result $ok "macro $pattern stands in $orientation"
}

# The histogram memories face each other in the south half, the MY one in
# the west, so that both pin edges look at the datapath between them.
set west [$block findInst [lsearch -inline -glob [lmap i $macros {$i getName}] *hist_ram_0*]]
set east [$block findInst [lsearch -inline -glob [lmap i $macros {$i getName}] *hist_ram_1*]]
if {$west ne "NULL" && $east ne "NULL"} {
    result [expr {[[$west getBBox] xMax] < [[$east getBBox] xMin]}] \
        "histogram memories face each other across the datapath"
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    result [expr {[[$west getBBox] yMax] <= $middle + ([$die dy] / 4)
                  && [[$west getBBox] yMin] < $middle}] \
        "histogram memories stand near the spine edge"
}

# The halo holds no row and lies under a placement blockage. Cells are held
# out of it only once they stand in rows, because global placement lets them
# overlap blockages a little.
set row_ys [dict create]
foreach row [$block getRows] {
    dict set row_ys [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![dict exists $row_ys [lindex [$inst getOrigin] 1]]} {
        set legal 0
        break
    }
}

set halo [expr {round($::env(SECTOR_MACRO_HALO) * $dbu) - 1}]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
    set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
    set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]

    set rows_inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
            incr rows_inside
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= $x0 + 1 && [$area yMin] <= $y0 + 1 && [$area xMax] >= $x1 - 1 && [$area yMax] >= $y1 - 1} {
            set covered 1
        }
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {$inst eq $macro || [[$inst getMaster] isBlock]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            incr intruders
        }
    }

    set name [$macro getName]
    result [expr {$rows_inside == 0}] "macro $name has no row in its halo ($rows_inside found)"
    result $covered "macro $name has a placement blockage over its halo"
    if {$legal} {
        result [expr {$intruders == 0}] "macro $name keeps its halo clear of cells ($intruders inside)"
    } else {
        puts "NOTE  macro $name: $intruders cells overlap the halo before legalization, not judged"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc group_of {name} {
    global pin_groups
    regsub {\[\d+\]$} $name {} base
    set index 0
    foreach group $pin_groups {
        if {$base in $group} {
            return $index
        }
        incr index
    }
    return -1
}

set pins {}
set off_edge {}
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] != [$die yMin]} {
        lappend off_edge [$bterm getName]
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
    lappend pins [list [$bterm getName] [$box xMin] [group_of [$bterm getName]]]
}
result [expr {[llength $off_edge] == 0}] \
    "every pin lies on the south edge ([llength $off_edge] off it[expr {[llength $off_edge] ? ": [lrange $off_edge 0 4]" : ""}])"
result [expr {[llength $high_pins] == 0}] "no pin lies above $top_layer"

set unknown [lsearch -all -inline -index 2 -integer $pins -1]
result [expr {[llength $unknown] == 0}] "every pin belongs to a group ([llength $unknown] do not)"

set out_of_order {}
set previous_group 0
foreach pin [lsort -integer -index 1 $pins] {
    lassign $pin name x group
    if {$group < $previous_group} {
        lappend out_of_order $name
    }
    set previous_group [expr {max($previous_group, $group)}]
}
result [expr {[llength $out_of_order] == 0}] \
    "pins run west to east in group order ([llength $out_of_order] out of order[expr {[llength $out_of_order] ? ": [lrange $out_of_order 0 4]" : ""}])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"
                    && [$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                incr high_wires
            }
        }
    }
}

# Signal wiring is read from the DEF's NETS section, since the database gives
# no layer per segment of a routed net.
set def_file [open $::env(DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets} {
        incr high_wires [regexp -all {(?:ROUTED|NEW)\s+M[789]\M} $line]
    }
}
close $def_file
result [expr {$high_wires == 0}] "no wire above $top_layer ($high_wires found)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# A chain runs from scan_in[i] to scan_out[i] through SI and QN pins and
# lockup latches (D to Q). Buffers and inverters that repair put on the way
# are followed, and the functional loads behind them are passed over.
proc scan_successors {net {depth 0}} {
    set next {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend next [list port $bterm NULL]
        }
    }
    foreach iterm [$net getITerms] {
        set pin  [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && $pin eq "SI"} {
            lappend next [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {[string match DLL* $cell] && $pin eq "D"} {
            lappend next [list lockup $inst [[$inst findITerm Q] getNet]]
        } elseif {[regexp {^(BUF|HB|INV)} $cell] && $pin eq "A" && $depth < 8} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend next {*}[scan_successors $out [expr {$depth + 1}]]
            }
        }
    }
    return $next
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return unknown
}

set on_chain [dict create]
set lengths {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set crossings 0
    set lockups 0
    set last_flop ""
    set ended 0
    set visited [dict create]
    while {$net ne "NULL" && ![dict exists $visited [$net getId]]} {
        dict set visited [$net getId] 1
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            break
        }
        lassign [lindex $next 0] kind inst net
        if {$kind eq "port"} {
            set ended [expr {[$inst getName] eq "scan_out\[$chain\]"}]
            break
        } elseif {$kind eq "flop"} {
            if {$last_flop ne "" && [clock_root $last_flop] ne [clock_root $inst]} {
                incr crossings
            }
            dict incr on_chain [$inst getName]
            set last_flop $inst
            incr length
        } elseif {$kind eq "lockup"} {
            incr lockups
        }
    }
    result $ended "scan chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    result [expr {$crossings <= $lockups}] \
        "scan chain $chain has a lockup latch at each of its $crossings clock crossings"
    if {$last_flop ne ""} {
        result [expr {![string match $::env(SECTOR_SYNC_FIRST_STAGE) [$last_flop getName]]}] \
            "scan chain $chain does not end on a synchronizer's first stage"
    }
    lappend lengths $length
    incr chain
}

result [expr {$chain == $chain_target}] "$chain scan chains, $chain_target expected"
if {[llength $lengths] > 0} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result [expr {$longest - $shortest <= max(2, $longest / 100)}] \
        "scan chains are balanced (lengths $lengths)"
}
set missing 0
set repeated 0
foreach flop $flops {
    set name [$flop getName]
    if {![dict exists $on_chain $name]} {
        incr missing
    } elseif {[dict get $on_chain $name] > 1} {
        incr repeated
    }
}
result [expr {$missing == 0 && $repeated == 0}] \
    "every one of [llength $flops] scan flops is on one chain ($missing missing, $repeated repeated)"
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
result [expr {$plain == 0}] "no flop without scan ($plain found)"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]
