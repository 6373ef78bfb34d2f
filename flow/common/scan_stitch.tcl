# ============================================================================
# scan_stitch.tcl  scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count  $::env(SCAN_CHAINS)
set first_chain  [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set strip_count  [expr {[info exists ::env(SCAN_STRIPS)] && $::env(SCAN_STRIPS) ne ""
                        ? $::env(SCAN_STRIPS) : $chain_count}]
set lockup       [$db findMaster $::env(SCAN_LOCKUP)]
set port_buffer  [$db findMaster $::env(SCAN_PORT_BUFFER)]
set sync_pattern $::env(SCAN_SYNC_FIRST_STAGE)

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The root of a clock pin is the port reached back through clock gates,
# buffers and inverters. A clock mux has neither pin (an OA222 after
# synthesis), so its output net is the root of its own tree.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin eq "NULL"} {
            set clock_pin [$driver findITerm A]
        }
        if {$clock_pin eq "NULL"} {
            return [$net getName]
        }
        set net [$clock_pin getNet]
    }
    return "unknown"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each domain is walked in vertical strips, north and south in turn, and the
# domains follow one another, so the chains cross between clock trees as
# seldom as possible. The walk is then cut into chains of equal length. The
# strip count defaults to the chain count. A single chain needs more strips,
# because one strip is walked by height alone and zigzags across the die.
proc strip_walk {flops strips} {
    set by_x [lsort -integer -index 1 [lmap flop $flops {
        list $flop {*}[centre $flop]
    }]]
    set per_strip [expr {int(ceil([llength $by_x] / double($strips)))}]
    set walk {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set members [lrange $by_x [expr {$strip * $per_strip}] \
                                  [expr {($strip + 1) * $per_strip - 1}]]
        set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        foreach entry [lsort -integer -index 2 $order $members] {
            lappend walk [lindex $entry 0]
        }
    }
    return $walk
}

set walk {}
set flop_domain [dict create]
foreach domain [lsort -command {apply {{a b} {
    upvar #0 domains domains
    expr {[llength [dict get $domains $b]] - [llength [dict get $domains $a]]}
}}} [dict keys $domains]] {
    foreach flop [strip_walk [dict get $domains $domain] $strip_count] {
        lappend walk $flop
        dict set flop_domain $flop $domain
    }
}

set flop_total [llength $walk]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_total / $chain_count}]
    set last  [expr {($chain + 1) * $flop_total / $chain_count - 1}]
    lappend chains [lrange $walk $first $last]
}

# A chain must not end on the first stage of a synchronizer, so such a flop
# trades places with the nearest earlier flop that is not one.
set chains [lmap members $chains {
    set end [expr {[llength $members] - 1}]
    if {[string match $sync_pattern [[lindex $members $end] getName]]} {
        for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
            if {![string match $sync_pattern [[lindex $members $index] getName]]} {
                set swap [lindex $members $index]
                lset members $index [lindex $members $end]
                lset members $end $swap
                break
            }
        }
    }
    set members
}]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port_name} {
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm eq "NULL"} {
        error "scan port $port_name is missing"
    }
    return [$bterm getNet]
}

proc place_between {inst from to} {
    lassign [centre $from] x0 y0
    lassign [centre $to] x1 y1
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $inst setPlacementStatus PLACED
}

set report [open $::env(STAGE_DIR)/reports/scan_chains.txt w]
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set port [expr {$first_chain + $chain}]
    set previous_net [port_net "scan_in\[$port\]"]
    set previous ""
    set chain_lockups 0

    foreach flop $members {
        if {$previous ne "" && [dict get $flop_domain $flop] ne [dict get $flop_domain $previous]} {
            # Lockup latch, open while the launching clock is low
            set name scan_lockup_${chain}_$chain_lockups
            set latch [odb::dbInst_create $block $lockup $name]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $previous_net
            set previous_net [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $previous_net
            place_between $latch $previous $flop
            incr chain_lockups
        }
        [$flop findITerm SI] connect $previous_net
        set previous_net [output_net [$flop findITerm QN] scan_net_[$flop getId]]
        set previous $flop
    }

    # The RTL ties the scan outputs, so their drivers give way to a buffer
    # on the end of the chain.
    set out_net [port_net "scan_out\[$port\]"]
    foreach pin [$out_net getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
            $pin disconnect
            set loaded 0
            foreach other [$driver getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set loaded 1
                }
            }
            if {!$loaded} {
                odb::dbInst_destroy $driver
            }
        }
    }
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    place_between $buffer $previous $previous

    incr lockups $chain_lockups
    puts $report [format "chain %d  flops %5d  lockups %d  first %s  last %s" $port \
        [llength $members] $chain_lockups [[lindex $members 0] getName] [$previous getName]]
}
close $report

puts "scan stitch: $flop_total flops in $chain_count chains, $lockups lockup latches"
foreach domain [dict keys $domains] {
    puts "  domain $domain: [llength [dict get $domains $domain]] flops"
}

global_connect
