# ============================================================================
# pin_groups.tcl  spine-edge pin groups in west-to-east order
# ============================================================================

# Each group lists its ports in the order of the port table in the interface
# document. Bus bits run from bit 0 in the west.
set pin_groups {
    clocks     {clk clk_ring rst_n rst_ring_n}
    tracks     {trk_valid trk_last trk_data}
    histogram  {hist_ready hist_start hist_valid hist_data}
    vertex     {vtx_valid vtx_bin vtx_epoch}
    scores     {score_valid score_last score_data}
    ring       {ring_in ring_shift ring_update ring_both_rst ring_out}
    test       {test_mode scan_en scan_in scan_out}
}

proc bus_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# Ordered port names of every group
set pin_order {}
set block [ord::get_db_block]
foreach {group ports} $pin_groups {
    set names {}
    foreach port $ports {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[regexp "^${port}(\\\[\\d+\\\])?\$" $name]} {
                lappend matched $name
            }
        }
        if {[llength $matched] == 0} {
            error "pin group $group: no port $port"
        }
        foreach name [lsort -command {apply {{a b} {
            expr {[bus_index $a] - [bus_index $b]}
        }}} $matched] {
            lappend names $name
        }
    }
    dict set pin_order $group $names
}

set pin_total 0
dict for {group names} $pin_order {
    incr pin_total [llength $names]
}

# Share of the edge, from 0 at the west end to 1 at the east end, at the
# middle of a group. The pins are spread evenly along the edge.
proc pin_group_centre {group} {
    global pin_order pin_total
    set before 0
    dict for {name names} $pin_order {
        if {$name eq $group} {
            return [expr {($before + [llength $names] / 2.0) / $pin_total}]
        }
        incr before [llength $names]
    }
    error "unknown pin group $group"
}
