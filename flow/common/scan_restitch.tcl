# ============================================================================
# scan_restitch.tcl  scan chains reordered by clock tree leaf
# ============================================================================
#
# Sourced after the clock tree is built. Scan chains were stitched by
# location before the tree existed, so neighbours in a chain often hang on
# different leaf buffers or behind different clock gates. A shift path
# between two leaves carries their skew and the on-chip variation of the
# branches below their common point, and needs hold cells at FF; a path
# inside one leaf shares the whole tree and needs none.
#
# Each chain keeps its flops, its ports and its lockup latches. Between two
# lockup latches (one clock tree) the flops are grouped by the net on their
# clock pin, the groups follow one another from nearest to nearest, and the
# flops of a group go from nearest to nearest too. The last flop of each
# stretch stays last, so that no chain comes to end on another flop, such
# as a synchronizer's first stage. Buffers left driving nothing are removed.
#
# Environment: SCAN_CHAINS, SCAN_FIRST_CHAIN (0), STAGE_DIR.

set block [ord::get_db_block]

proc restitch_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Repair keeps a net's sense through buffers and pairs of inverters.
proc restitch_is_buffer {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match BUF* $name] || [string match INV* $name]}
}

proc restitch_is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

proc restitch_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The scan element that a net carries, through buffers and inverter pairs.
proc restitch_loads {net {inverted 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list end $bterm $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list lockup $inst $inverted]
        } elseif {[restitch_is_buffer $inst]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend found {*}[restitch_loads [$out getNet] \
                    [expr {$inverted ^ [restitch_is_inverter $inst]}]]
            }
        }
    }
    return $found
}

proc restitch_out_net {element} {
    lassign $element kind inst
    set pin [expr {$kind eq "lockup" ? "Q" : "QN"}]
    [$inst findITerm $pin] getNet
}

# Nearest-neighbour walk over items {name x y} from a point.
proc restitch_walk {items x y} {
    set order {}
    while {[llength $items]} {
        set best 0
        set best_d 1e18
        set index 0
        foreach item $items {
            set d [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
            if {$d < $best_d} {
                set best_d $d
                set best $index
            }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set x [lindex $item 1]
        set y [lindex $item 2]
    }
    return $order
}

proc restitch_leaf {flop} {
    set net [[$flop findITerm CLK] getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# Reorders one stretch of flops that starts on the net 'head' and whose last
# flop drives 'tail_pins' (the pins that the old last flop drove).
proc restitch_stretch {flops head} {
    if {[llength $flops] < 3} {
        return $flops
    }
    set last [lindex $flops end]
    set body [lrange $flops 0 end-1]

    set groups [dict create]
    foreach flop $body {
        dict lappend groups [restitch_leaf $flop] $flop
    }
    set group_items {}
    dict for {leaf members} $groups {
        set sx 0.0
        set sy 0.0
        foreach flop $members {
            lassign [restitch_centre $flop] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set n [llength $members]
        lappend group_items [list $leaf [expr {$sx / $n}] [expr {$sy / $n}]]
    }
    lassign [restitch_centre [lindex $body 0]] x y
    set order {}
    foreach leaf [restitch_walk $group_items $x $y] {
        set items [lmap flop [dict get $groups $leaf] {list $flop {*}[restitch_centre $flop]}]
        foreach flop [restitch_walk $items $x $y] {
            lappend order $flop
            lassign [restitch_centre $flop] x y
        }
    }
    lappend order $last
    return $order
}

proc restitch_crossings {flops} {
    set count 0
    set previous ""
    foreach flop $flops {
        if {$previous ne "" && [restitch_leaf $flop] ne [restitch_leaf $previous]} {
            incr count
        }
        set previous $flop
    }
    return $count
}

set chain_count [expr {$::env(SCAN_CHAINS)}]
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set report [open $::env(STAGE_DIR)/reports/scan_restitch.txt w]
set ::restitch_left {}
set crossings_before 0
set crossings_after 0
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [expr {$first_chain + $chain}]
    set bterm [$block findBTerm "scan_in\[$port\]"]
    set net [$bterm getNet]

    # Trace the chain as stretches of flops between lockup latches.
    set stretches {}
    set heads {}
    set stretch {}
    set head $net
    set steps 0
    while {1} {
        set loads [restitch_loads $net]
        if {[llength $loads] != 1} {
            error "scan restitch: chain $port has [llength $loads] scan loads on [$net getName]"
        }
        set element [lindex $loads 0]
        lassign $element kind inst inverted
        if {$inverted} {
            error "scan restitch: chain $port reaches [$inst getName] inverted"
        }
        if {$kind eq "flop"} {
            lappend stretch $inst
        } else {
            lappend stretches $stretch
            lappend heads $head
            set stretch {}
            if {$kind eq "end"} {
                set tail_net $net
                break
            }
        }
        set net [restitch_out_net $element]
        if {$kind eq "lockup"} {
            set head $net
        }
        if {[incr steps] > 100000} {
            error "scan restitch: chain $port does not end"
        }
    }

    # Reconnect every stretch in its new order.
    set flops_total 0
    foreach stretch $stretches head $heads {
        set before [restitch_crossings $stretch]
        set order [restitch_stretch $stretch $head]
        set after [restitch_crossings $order]
        incr crossings_before $before
        incr crossings_after $after
        incr flops_total [llength $order]
        set previous_net $head
        foreach flop $order old $stretch {
            if {$flop ne $old} {
                incr moved
            }
            set si [$flop findITerm SI]
            if {[$si getNet] ne $previous_net} {
                lappend ::restitch_left [[$si getNet] getName]
                $si disconnect
                $si connect $previous_net
            }
            set previous_net [[$flop findITerm QN] getNet]
        }
    }
    puts $report [format "chain %d  flops %5d  stretches %d" $port $flops_total [llength $stretches]]
}

# Buffers that served the old order and now drive nothing.
set removed 0
while {[llength $::restitch_left]} {
    set net [$block findNet [lindex $::restitch_left 0]]
    set ::restitch_left [lrange $::restitch_left 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set driver [restitch_driver $net]
    if {$loads || $driver eq "" || ![restitch_is_buffer [$driver getInst]]} {
        continue
    }
    set inst [$driver getInst]
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input_net ne "NULL"} {
        lappend ::restitch_left [$input_net getName]
    }
}

puts $report [format "leaf crossings inside stretches: %d before, %d after; %d flops moved; %d buffers removed" \
    $crossings_before $crossings_after $moved $removed]
close $report
puts [format "scan restitch: leaf crossings %d before, %d after; %d flops moved; %d buffers removed" \
    $crossings_before $crossings_after $moved $removed]
