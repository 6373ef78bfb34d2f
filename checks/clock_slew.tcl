# ============================================================================
# clock_slew.tcl  slew limit and worst slew of the clock tree
# ============================================================================

# The tightest set_max_transition -clock_path of a constraint file, in the
# file's time unit, or empty where it sets none.
proc clock_path_limit {sdc} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set limit ""
    foreach line [split [string map {"\\\n" " "} $text] \n] {
        if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} {
            continue
        }
        foreach word [lrange $line 1 end] {
            if {[string is double -strict $word]} {
                if {$limit eq "" || $word < $limit} {
                    set limit $word
                }
                break
            }
        }
    }
    return $limit
}

# Every pin on a clock net: tree buffers and inverters, gates, muxes and
# register clock pins. Returns the pin count, the worst slew, its pin and
# the pins over the limit.
proc clock_tree_slew {limit} {
    set pins {}
    foreach net [sta::find_all_clk_nets] {
        lappend pins {*}[get_pins -quiet -of_objects $net]
    }
    set pins [lsort -unique $pins]
    set worst 0.0
    set worst_pin ""
    set over {}
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            continue
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$limit ne "" && $slew > $limit} {
            lappend over [get_full_name $pin]
        }
    }
    list [llength $pins] $worst $worst_pin $over
}
