# ============================================================================
# picture.tcl  layout pictures of pvf_top
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set image [file rootname $::env(IMAGE)]

# ----------------------------------------------------------------------------
# PLL, halo, VDDA straps and the clk_ref opening
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pvf_pll"} {
        set pll_box [$inst getBBox]
    }
}
set area [list [expr {[$pll_box xMin] / $dbu - 60.0}] [expr {[$pll_box yMin] / $dbu - 30.0}] \
               [expr {[$pll_box xMax] / $dbu + 30.0}] [expr {[$pll_box yMax] / $dbu + 30.0}]]
save_image -area $area -resolution 0.08 ${image}_pll.png
save_image -resolution 0.25 ${image}_grid.png

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The picture is drawn without a GUI, where layers cannot be hidden, so the
# supply wiring is dropped from this session to show the cells.
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}
save_image -resolution 0.25 $::env(IMAGE)
