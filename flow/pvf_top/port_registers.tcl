# ============================================================================
# port_registers.tcl  registers next to the track and result ports
# ============================================================================

# The port registers are found through the netlist, forward from the inputs
# and back from the outputs, across combinational cells only.
proc port_registers {patterns direction {levels 12}} {
    set block [ord::get_db_block]
    set found {}
    set nets {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend nets [$bterm getNet]
            }
        }
    }
    for {set depth 0} {$depth < $levels && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {($direction eq "in") == [$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    dict set found [$inst getName] 1
                    continue
                }
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"
                            && [$other isOutputSignal] == ($direction eq "in")} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    dict keys $found
}
