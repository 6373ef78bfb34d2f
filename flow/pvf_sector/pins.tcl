# ============================================================================
# pins.tcl  pvf_sector pins on the spine edge
# ============================================================================

# Every pin sits on the south edge in the group order of pin_groups.tcl,
# spread evenly over free M5 tracks. Tracks under a supply strap are skipped.

suppress_message PPL 70

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set layer  $::env(SECTOR_PIN_LAYER)
set tech_layer [[ord::get_db_tech] findLayer $layer]

set track_grid [$block findTrackGrid $tech_layer]
set track_xs {}
foreach x [$track_grid getGridX] {
    lappend track_xs [expr {$x / double($dbu)}]
}

set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $tech_layer} {
                lappend straps [list [expr {[$wire xMin] / double($dbu)}] \
                                     [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
}

set keep_off [expr {[$tech_layer getPitch] / double($dbu)}]
set edge_margin $::env(SECTOR_PIN_EDGE_MARGIN)
set edge_end    [expr {$::env(SECTOR_DIE_WIDTH) - $edge_margin}]
set free_tracks {}
foreach x $track_xs {
    if {$x < $edge_margin || $x > $edge_end} {
        continue
    }
    set clear 1
    foreach strap $straps {
        if {$x > [lindex $strap 0] - $keep_off && $x < [lindex $strap 1] + $keep_off} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free_tracks $x
    }
}
if {[llength $free_tracks] < $pin_total} {
    error "only [llength $free_tracks] free $layer tracks for $pin_total pins"
}

set step [expr {double([llength $free_tracks] - 1) / ($pin_total - 1)}]
set index 0
dict for {group names} $pin_order {
    foreach name $names {
        set x [lindex $free_tracks [expr {int(round($index * $step))}]]
        place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
        incr index
    }
}
puts "pins: $pin_total on $layer, [llength $free_tracks] free tracks"
