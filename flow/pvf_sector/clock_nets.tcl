# ============================================================================
# clock_nets.tcl  clock tree leaf nets by database query
# ============================================================================

# Nets of a built tree, reached from the root net through buffers and
# inverters alone, so gated branches are left out.
proc tree_nets {block root_name} {
    set found [list]
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
                continue
            }
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $found
}

# The tree net nearest to a pin among those that clock registers.
proc nearest_leaf_net {block root_name iterm} {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    set best_distance 1e30
    foreach net [tree_nets $block $root_name] {
        foreach load [$net getITerms] {
            set master [[$load getInst] getMaster]
            if {![regexp {^(SDF|DFF)} [$master getName]]} {
                continue
            }
            lassign [$load getAvgXY] ok load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

# The net that drives a tree net, some levels up towards the root.
proc tree_net_above {net levels} {
    for {set level 0} {$level < $levels} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input [$iterm getNet]
            }
        }
        if {$input eq ""} {
            break
        }
        set net $input
    }
    return $net
}
