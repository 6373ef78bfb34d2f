# ============================================================================
# pdn.tcl  VDD and VSS mesh, partition straps and VDDA
# ============================================================================

add_global_connection -net VDD  -pin_pattern {^VDD$} -power
add_global_connection -net VSS  -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern [$pll getName] -pin_pattern {^VDDA$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

set pll_box  [$pll getBBox]
set pll_x0   [expr {[$pll_box xMin] / double($dbu)}]
set pll_y0   [expr {[$pll_box yMin] / double($dbu)}]
set pll_w    [expr {[$pll_box getDX] / double($dbu)}]

# ----------------------------------------------------------------------------
# Openings in the mesh
# ----------------------------------------------------------------------------

# M8 and M9 stay clear above the clk_ref pin, where the bump connection of the
# chip lands. The blockage also keeps the straps of the grid out of it.
set opening_margin 2.0
foreach bump $bumps {
    lassign $bump name net x y
    if {$net ne "clk_ref"} {
        continue
    }
    set half [expr {$bump_pad / 2.0 + $opening_margin}]
    set clk_ref_site [list $x $y]
    foreach layer {M8 M9} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
            [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
    }
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300 \
    -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513 \
    -nets {VDD VSS}
set m7_width   0.544
set m7_spacing 0.480
set m7_pitch   5.400
set m7_offset  1.000
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -nets {VDD VSS}

# M8 carries each partition's current sideways to the M9 columns, so its
# straps stand at the layer's pitch limit (1.5 um wide, 1.0 um apart, the
# spacing of wide M8), VSS and VDD in turn. Every other VSS strap lines up
# with one of the PLL's VSS bars, so that both can be joined across the halo
# afterwards.
proc bar_centres {pll net_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set y0    [[$pll getBBox] yMin]
    set ys    {}
    foreach mpin [[[$pll getMaster] findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M8"} {
                lappend ys [expr {($y0 + ([$box yMin] + [$box yMax]) / 2.0) / $dbu}]
            }
        }
    }
    lsort -real $ys
}
set vss_bars   [bar_centres $pll VSS]
set m8_width   $::env(TOP_M8_WIDTH)
set m8_spacing $::env(TOP_M8_SPACING)
set m8_pitch   [expr {2 * ($m8_width + $m8_spacing)}]
set m8_offset  [expr {fmod([lindex $vss_bars 0], $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing \
    -pitch $m8_pitch -offset $m8_offset -nets {VSS VDD}

# The fingers of the pads run the height of the die as M9 straps under every
# bump column. The fingers of a pad are one group of straps of its net,
# because separate straps this close together are dropped by the grid
# without a warning.
set m9_vdd [expr {$bump_xc - ($bump_cols - 1) / 2.0 * $bump_pitch_x}]
set m9_vss [expr {$m9_vdd + $bump_pitch_x}]
set finger_gap [expr {$finger_pitch - $finger_width}]
set first_finger [lindex $fingers 0]
add_pdn_stripe -grid core -layer M9 -width $finger_width -spacing $finger_gap \
    -pitch [expr {2 * $bump_pitch_x}] -offset [expr {$m9_vdd + $first_finger}] \
    -nets [lrepeat $finger_count VDD]
add_pdn_stripe -grid core -layer M9 -width $finger_width -spacing $finger_gap \
    -pitch [expr {2 * $bump_pitch_x}] -offset [expr {$m9_vss + $first_finger}] \
    -nets [lrepeat $finger_count VSS]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The M7 straps land on the partitions' M6 supply pins in both orientations.
define_pdn_grid -name sector -voltage_domains CORE -macro -cells {pvf_sector}
add_pdn_connect -grid sector -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# PLL
# ----------------------------------------------------------------------------

# VDDA comes from its own bumps on M9 straps over the PLL, down to the PLL's
# M8 bars. Nothing of VDD passes over the PLL and its halo above M6.
set halo $::env(TOP_PLL_HALO)
define_pdn_grid -name pll -voltage_domains CORE -macro -cells {pvf_pll} \
    -halo [list $halo $halo $halo $halo]
set vdda_x [expr {$bump_xc - $bump_pitch_x / 2.0 - $pll_x0}]
add_pdn_stripe -grid pll -layer M9 -width $finger_width -spacing $finger_gap -pitch $bump_pitch_x \
    -offset [expr {$vdda_x + $first_finger}] -number_of_straps 2 -nets [lrepeat $finger_count VDDA]

# M7 over the PLL carries VSS alone, on the tracks of the core's VSS straps
# so that both can be joined over the halo. Straps that would cover one of
# the PLL's M7 signal pins are left out, since those pins are reached from
# the spine on their own tracks.
set pin_xs {}
foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_xs [expr {$pll_x0 + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
    }
}
set vss_m7_xs {}
set x [expr {$m7_offset + $m7_width + $m7_spacing}]
for {} {$x < $pll_x0 + $pll_w - 1.0} {set x [expr {$x + $m7_pitch}]} {
    if {$x < $pll_x0 + 1.0} {
        continue
    }
    set clear 1
    foreach pin_x $pin_xs {
        if {abs($pin_x - $x) < 1.0} {
            set clear 0
        }
    }
    if {$clear} {
        lappend vss_m7_xs $x
        add_pdn_stripe -grid pll -layer M7 -width $m7_width -number_of_straps 1 \
            -offset [expr {$x - $pll_x0}] -pitch $pll_w -nets {VSS}
    }
}
add_pdn_connect -grid pll -layers {M7 M8}
add_pdn_connect -grid pll -layers {M8 M9} -cut_pitch 0.114

pdngen

# ----------------------------------------------------------------------------
# VSS across the PLL halo
# ----------------------------------------------------------------------------

# The grid stops every strap at the PLL's grid. The M8 VSS pairs that line up
# with the PLL's VSS bars, and the M7 VSS straps on both sides, are joined
# across the halo by pieces of their own width.
set m8      [$tech findLayer M8]
set vss     [$block findNet VSS]
set bridges [odb::dbSWire_create $vss ROUTED]
set reach   [expr {round(($halo + 4.0) * $dbu)}]
set overlap [expr {round(2.0 * $dbu)}]
set joined  0
foreach mpin [[[$pll getMaster] findMTerm VSS] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m8} {
            continue
        }
        set yc [expr {[$pll_box yMin] + ([$box yMin] + [$box yMax]) / 2}]
        set y0 [expr {$yc - round($m8_width / 2.0 * $dbu)}]
        set y1 [expr {$yc + round($m8_width / 2.0 * $dbu)}]
        odb::dbSBox_create $bridges $m8 [expr {[$pll_box xMin] - $reach}] $y0 \
            [expr {[$pll_box xMin] + [$box xMin] + $overlap}] $y1 STRIPE
        odb::dbSBox_create $bridges $m8 [expr {[$pll_box xMin] + [$box xMax] - $overlap}] $y0 \
            [expr {[$pll_box xMax] + $reach}] $y1 STRIPE
        incr joined
    }
}
set m7      [$tech findLayer M7]
set m7_half [expr {round($m7_width / 2.0 * $dbu)}]
foreach x $vss_m7_xs {
    set xc [expr {round($x * $dbu)}]
    odb::dbSBox_create $bridges $m7 [expr {$xc - $m7_half}] [expr {[$pll_box yMin] - $reach}] \
        [expr {$xc + $m7_half}] [expr {[$pll_box yMax] + $reach}] STRIPE
    incr joined
}
puts "pdn: $joined VSS pieces join the PLL to the mesh"

# ----------------------------------------------------------------------------
# Bump pads
# ----------------------------------------------------------------------------

# Each supply bump is a pad of fingers on M9 and a pin of its net. The pad
# is drawn as metal of its own, because the grid trims a strap back to its
# last via and can leave the edge of a pad next to the PLL bare.
set m9 [$tech findLayer M9]
set half [expr {round($bump_pad / 2.0 * $dbu)}]
set finger_half [expr {round($finger_width / 2.0 * $dbu)}]
foreach net_name {VDD VSS VDDA} {
    set net [$block findNet $net_name]
    set pads [odb::dbSWire_create $net ROUTED]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    foreach bump $bumps {
        lassign $bump name bump_net x y
        if {$bump_net ne $net_name} {
            continue
        }
        set yc [expr {round($y * $dbu)}]
        set bpin [odb::dbBPin_create $bterm]
        foreach dx $fingers {
            set xc [expr {round(($x + $dx) * $dbu)}]
            set finger [list [expr {$xc - $finger_half}] [expr {$yc - $half}] \
                             [expr {$xc + $finger_half}] [expr {$yc + $half}]]
            odb::dbSBox_create $pads $m9 {*}$finger STRIPE
            odb::dbBox_create $bpin $m9 {*}$finger
        }
        $bpin setPlacementStatus FIRM
    }
}

foreach net_name {VDD VSS VDDA} {
    check_power_grid -net $net_name
}
