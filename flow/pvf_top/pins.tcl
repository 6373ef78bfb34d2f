# ============================================================================
# pins.tcl  west and east ports in the spine, clk_ref on M7
# ============================================================================

# ----------------------------------------------------------------------------
# clk_ref
# ----------------------------------------------------------------------------

# The pin sits under the opening of the mesh, on the M7 track nearest the
# bump centre that clears the M7 straps.
set m7        [$tech findLayer M7]
set m7_clear  [expr {$m7_width / 2.0 + 0.072}]
set m7_straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $m7} {
                lappend m7_straps [list [expr {[$wire xMin] / double($dbu)}] \
                                        [expr {[$wire xMax] / double($dbu)}]]
            }
        }
    }
}

lassign $clk_ref_site ref_x ref_y
set best ""
foreach track [[$block findTrackGrid $m7] getGridX] {
    set x [expr {$track / double($dbu)}]
    if {abs($x - $ref_x) > $bump_pitch_x / 2.0} {
        continue
    }
    set clear 1
    foreach strap $m7_straps {
        if {$x > [lindex $strap 0] - $m7_clear && $x < [lindex $strap 1] + $m7_clear} {
            set clear 0
            break
        }
    }
    if {$clear && ($best eq "" || abs($x - $ref_x) < abs($best - $ref_x))} {
        set best $x
    }
}
place_pin -pin_name clk_ref -layer M7 -location [list $best $ref_y] -pin_size [list $m7_width [expr {2 * $m7_width}]]

# ----------------------------------------------------------------------------
# Edge ports
# ----------------------------------------------------------------------------

# Inputs and the west forwarded clock enter on the west edge, the other
# outputs leave on the east edge, both within the spine.
set west {}
set east {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_ref"} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT" || $name eq "clk_fwd_west"} {
        lappend west $name
    } else {
        lappend east $name
    }
}

set margin $::env(TOP_PIN_MARGIN)
set band   [format "%.3f-%.3f" [expr {$spine_y0 + $margin}] [expr {$spine_y1 - $margin}]]
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band

place_pins -hor_layers $::env(TOP_PIN_LAYERS_H) -ver_layers $::env(TOP_PIN_LAYERS_V) \
    -exclude top:* -exclude bottom:* \
    -exclude left:0-[expr {$spine_y0 + $margin}] -exclude left:[expr {$spine_y1 - $margin}]-$die_h \
    -exclude right:0-[expr {$spine_y0 + $margin}] -exclude right:[expr {$spine_y1 - $margin}]-$die_h

puts "pins: [llength $west] west, [llength $east] east, clk_ref at $best $ref_y"
