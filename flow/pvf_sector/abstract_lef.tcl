# ============================================================================
# abstract_lef.tcl  pvf_sector physical abstract for the top
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl

# The placed views serve the top until the partition is routed.
set stage 4_place
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
read_db $::env(STAGE_DIR)/$stage.odb

# Every routing layer of the partition is closed over the whole die, so the
# top routes over it on M7 only. Layers that hold no shape yet (M3 before
# routing) get their blockage here too.
set block [ord::get_db_block]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]
foreach name {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pvf_sector.lef

# The south row takes the same abstract in MX, which the LEF must allow.
set lef_file $::env(VIEW_DIR)/pvf_sector.lef
set channel [open $lef_file]
set text [read $channel]
close $channel
regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text
set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
