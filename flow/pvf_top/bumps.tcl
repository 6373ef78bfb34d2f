# ============================================================================
# bumps.tcl  M9 bump array of the supplies and clk_ref
# ============================================================================

# The array is centred on the PLL and fills the die up to a margin at the
# edges. Columns alternate VDD and VSS from the west, so every M9 strap under
# a column carries one net, and each net has a column every two column
# pitches. The two sites over the PLL take VDDA, and the
# site west of them takes the clk_ref connection. Sites are counted from the
# centre: column 0 is the first east of the PLL's centre, row 0 its row.
set bump_pitch_x $::env(TOP_BUMP_PITCH_X)
set bump_pitch_y $::env(TOP_BUMP_PITCH_Y)
set bump_pad     $::env(TOP_BUMP_PAD)
set bump_margin  $::env(TOP_BUMP_MARGIN)

# M9 may be at most 2 um wide, so each pad is drawn as parallel fingers
# across its width, and the straps under a bump column are those fingers.
set finger_count $::env(TOP_BUMP_FINGERS)
set finger_width $::env(TOP_BUMP_FINGER)
set finger_pitch [expr {($bump_pad - $finger_width) / ($finger_count - 1)}]
set fingers {}
for {set finger 0} {$finger < $finger_count} {incr finger} {
    lappend fingers [expr {($finger - ($finger_count - 1) / 2.0) * $finger_pitch}]
}

set bump_sites {
    { 0  -1  VDDA    }
    { 0   0  VDDA    }
    { 0  -2  clk_ref }
}

set pll_box [$pll getBBox]
set bump_xc [expr {([$pll_box xMin] + [$pll_box xMax]) / 2.0 / $dbu}]
set bump_yc [expr {([$pll_box yMin] + [$pll_box yMax]) / 2.0 / $dbu}]

set reach_x   [expr {min($bump_xc, $die_w - $bump_xc) - $bump_margin - $bump_pad / 2.0}]
set reach_y   [expr {min($bump_yc, $die_h - $bump_yc) - $bump_margin - $bump_pad / 2.0}]
set half_cols [expr {int(floor($reach_x / $bump_pitch_x + 0.5))}]
set half_rows [expr {int(floor($reach_y / $bump_pitch_y))}]
set bump_cols [expr {2 * $half_cols}]
set bump_rows [expr {2 * $half_rows + 1}]

# Every bump as {name net x y}, centres in um
set bumps {}
for {set row [expr {-$half_rows}]} {$row <= $half_rows} {incr row} {
    for {set col [expr {-$half_cols}]} {$col < $half_cols} {incr col} {
        set net [expr {($col + $half_cols) % 2 ? "VSS" : "VDD"}]
        foreach site $bump_sites {
            if {[lindex $site 0] == $row && [lindex $site 1] == $col} {
                set net [lindex $site 2]
            }
        }
        set x [expr {$bump_xc + ($col + 0.5) * $bump_pitch_x}]
        set y [expr {$bump_yc + $row * $bump_pitch_y}]
        lappend bumps [list [format "bump_%d_%02d" [expr {$row + $half_rows}] \
            [expr {$col + $half_cols}]] $net [format %.3f $x] [format %.3f $y]]
    }
}

# ----------------------------------------------------------------------------
# Bump record
# ----------------------------------------------------------------------------

# The list is written out for the drop analysis, which feeds each supply bump
# at three points along each finger of its pad.
set record [open $::env(STAGE_DIR)/bumps.tcl w]
puts $record "# bump name, net, centre x and y in um; pads $bump_pad um square on M9,\
    drawn as $finger_count fingers $finger_width um wide"
puts $record "set bump_pad $bump_pad"
puts $record "set bumps \{"
foreach bump $bumps {
    puts $record "    \{$bump\}"
}
puts $record "\}"
close $record

set sources [open $::env(STAGE_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net {VDD VSS VDDA} {
    set points {}
    foreach bump $bumps {
        lassign $bump name bump_net x y
        if {$bump_net ne $net} {
            continue
        }
        foreach dx $fingers {
            foreach dy {-1 0 1} {
                lappend points [format {["M9", %.3f, %.3f]} \
                    [expr {$x + $dx}] [expr {$y + $dy * $bump_pad / 3.0}]]
            }
        }
    }
    puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources
