# ============================================================================
# picture.tcl  layout picture from a DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# The picture is drawn without a GUI, where layers cannot be hidden, so the
# supply wiring can be dropped from the session to show the cells.
if {[info exists ::env(DROP_SUPPLY_WIRES)] && $::env(DROP_SUPPLY_WIRES)} {
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

set width 1200
if {[info exists ::env(IMAGE_WIDTH)]} {
    set width $::env(IMAGE_WIDTH)
}
save_image -width $width $::env(IMAGE)
