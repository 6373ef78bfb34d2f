# ============================================================================
# pll_keepout.tcl  PLL halo, routing keep-out and VDDA separation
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
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0]
          && [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

# Touching shapes are joined, so the supply test counts an abutment too.
proc touches {a b} {
    expr {[lindex $a 0] <= [lindex $b 2] && [lindex $a 2] >= [lindex $b 0]
          && [lindex $a 1] <= [lindex $b 3] && [lindex $a 3] >= [lindex $b 1]}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc at {box} {
    global dbu
    format "(%.3f %.3f %.3f %.3f)" {*}[lmap value $box {expr {$value / double($dbu)}}]
}

# ----------------------------------------------------------------------------
# PLL and halo
# ----------------------------------------------------------------------------

set halo_um  $::env(PLL_HALO)
set top_keep [[$tech findLayer $::env(PLL_KEEPOUT_TOP)] getRoutingLevel]

set plls [lsearch -all -inline -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] pvf_pll]
result [expr {[llength $plls] == 1}] "[llength $plls] pvf_pll instances, 1 expected"
if {[llength $plls] != 1} {
    puts "pll keep-out: $failures failures"
    exit 1
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pvf_pll"} {
        set pll $inst
    }
}
set pll_box [box_of [$pll getBBox]]
set halo    [expr {round($halo_um * $dbu)}]
set keep_out [list [expr {[lindex $pll_box 0] - $halo}] [expr {[lindex $pll_box 1] - $halo}] \
                   [expr {[lindex $pll_box 2] + $halo}] [expr {[lindex $pll_box 3] + $halo}]]
puts "NOTE  [$pll getName] at [at $pll_box], keep-out [at $keep_out]"

set intruders {}
foreach inst [$block getInsts] {
    if {$inst ne $pll && [overlaps [box_of [$inst getBBox]] $keep_out]} {
        lappend intruders "[$inst getName] [at [box_of [$inst getBBox]]]"
    }
}
result [expr {[llength $intruders] == 0}] \
    "no cell in the PLL or its $halo_um um halo ([llength $intruders] found[expr {[llength $intruders] ? ": [lrange $intruders 0 4]" : ""}])"

# ----------------------------------------------------------------------------
# Signal wires over the PLL
# ----------------------------------------------------------------------------

proc low_layer {layer} {
    global top_keep
    expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_keep}
}

set wires_over {}
set routed_nets 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set piece [$shape cget -shape]
            if {[$piece isVia]} {
                set via [$piece getTechVia]
                if {$via eq "NULL"} {
                    set via [[$piece getVia] getTechVia]
                }
                set low [expr {[low_layer [$via getBottomLayer]] || [low_layer [$via getTopLayer]]}]
            } else {
                set low [low_layer [$shape cget -layer]]
            }
            if {$low && [overlaps [box_of $piece] $keep_out]} {
                lappend wires_over "[$net getName] [[$shape cget -layer] getName] [at [box_of $piece]]"
            }
        }
    }
}
result [expr {$routed_nets > 0}] "$routed_nets signal nets carry wires"
result [expr {[llength $wires_over] == 0}] \
    "no signal wire on M1 to $::env(PLL_KEEPOUT_TOP) over the PLL and its halo ([llength $wires_over] found[expr {[llength $wires_over] ? ": [lrange $wires_over 0 4]" : ""}])"

# ----------------------------------------------------------------------------
# VDDA
# ----------------------------------------------------------------------------

set vdda [$block findNet VDDA]
result [expr {$vdda ne "NULL" && [$vdda getSigType] eq "POWER" && [$vdda isSpecial]}] \
    "VDDA is a special power net"
if {$vdda eq "NULL"} {
    puts "pll keep-out: $failures failures"
    exit 1
}

set pll_supply [[$pll findITerm VDDA] getNet]
result [expr {$pll_supply eq $vdda}] \
    "[$pll getName]/VDDA is on VDDA[expr {$pll_supply ne $vdda && $pll_supply ne "NULL" ? " (on [$pll_supply getName])" : ""}]"

set others [lmap iterm [$vdda getITerms] {
    if {[$iterm getInst] eq $pll} continue
    format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
}]
result [expr {[llength $others] == 0}] \
    "VDDA reaches no pin but the PLL's ([llength $others] others[expr {[llength $others] ? ": [lrange $others 0 4]" : ""}])"

set bumps 0
foreach bterm [$vdda getBTerms] {
    incr bumps [llength [$bterm getBPins]]
}
result [expr {$bumps == $::env(VDDA_BUMPS)}] "VDDA has $bumps bump pins, $::env(VDDA_BUMPS) expected"

# The PLL's own VDDA bars count as VDDA metal.
proc pin_shapes {inst mterm_name} {
    set master [$inst getMaster]
    set width  [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x0 y0
    set orient [$inst getOrient]
    set shapes {}
    foreach mpin [[$master findMTerm $mterm_name] getMPins] {
        foreach box [$mpin getGeometry] {
            lassign [box_of $box] ax0 ay0 ax1 ay1
            switch $orient {
                R0   { set b [list $ax0 $ay0 $ax1 $ay1] }
                MX   { set b [list $ax0 [expr {$height - $ay1}] $ax1 [expr {$height - $ay0}]] }
                MY   { set b [list [expr {$width - $ax1}] $ay0 [expr {$width - $ax0}] $ay1] }
                R180 { set b [list [expr {$width - $ax1}] [expr {$height - $ay1}] [expr {$width - $ax0}] [expr {$height - $ay0}]] }
                default { error "PLL orientation $orient is not handled" }
            }
            lappend shapes [list [[$box getTechLayer] getName] \
                [expr {$x0 + [lindex $b 0]}] [expr {$y0 + [lindex $b 1]}] \
                [expr {$x0 + [lindex $b 2]}] [expr {$y0 + [lindex $b 3]}]]
        }
    }
    return $shapes
}

# Each special box as {layer x0 y0 x1 y1}, a via as one entry on each of its
# layers.
proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set box [box_of $sbox]
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [[$sbox getBlockVia] getTechVia]
                }
                if {$via eq "NULL"} {
                    foreach cut [$sbox getViaBoxes] {
                        lappend shapes [list [[$cut getTechLayer] getName] {*}[box_of $cut]]
                    }
                    continue
                }
                lappend shapes [list [[$via getBottomLayer] getName] {*}$box]
                lappend shapes [list [[$via getTopLayer] getName] {*}$box]
            } else {
                lappend shapes [list [[$sbox getTechLayer] getName] {*}$box]
            }
        }
    }
    return $shapes
}

set vdda_shapes [concat [special_shapes $vdda] [pin_shapes $pll VDDA]]
foreach bterm [$vdda getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend vdda_shapes [list [[$box getTechLayer] getName] {*}[box_of $box]]
        }
    }
}
set reach [list inf inf -inf -inf]
foreach entry $vdda_shapes {
    lassign $entry layer x0 y0 x1 y1
    set reach [list [expr {min([lindex $reach 0], $x0)}] [expr {min([lindex $reach 1], $y0)}] \
                    [expr {max([lindex $reach 2], $x1)}] [expr {max([lindex $reach 3], $y1)}]]
}
puts "NOTE  [llength $vdda_shapes] VDDA shapes within [at $reach]"

set shorts {}
foreach net [$block getNets] {
    if {$net eq $vdda || ![$net isSpecial]} {
        continue
    }
    set shapes [special_shapes $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $pll} {
            lappend shapes {*}[pin_shapes $pll [[$iterm getMTerm] getName]]
        }
    }
    foreach entry $shapes {
        lassign $entry layer x0 y0 x1 y1
        if {![touches [list $x0 $y0 $x1 $y1] $reach]} {
            continue
        }
        foreach other $vdda_shapes {
            if {[lindex $other 0] eq $layer && [touches [list $x0 $y0 $x1 $y1] [lrange $other 1 4]]} {
                lappend shorts "[$net getName] $layer [at [list $x0 $y0 $x1 $y1]]"
                break
            }
        }
    }
}
result [expr {[llength $shorts] == 0}] \
    "no supply metal of another net touches VDDA ([llength $shorts] found[expr {[llength $shorts] ? ": [lrange $shorts 0 4]" : ""}])"

puts "pll keep-out: $failures failures"
exit [expr {$failures > 0}]
