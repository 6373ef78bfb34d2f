# ============================================================================
# abstract_lib.tcl  pvf_sector timing view for one corner
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set corner $::env(VIEW_CORNER)
# The placed views serve the top until the partition is routed.
set stage 4_place
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
read_db $::env(STAGE_DIR)/$stage.odb
set_dont_use $::env(LAYOUT_DONT_USE)

# A routed partition is timed on its own tree and extracted wires. A placed
# one has no tree yet, so the tree's target insertion delay for this corner
# stands in for it.
if {$stage eq "4_place"} {
    read_constraints $::env(ABSTRACT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set latency [dict get $::env(SECTOR_TREE_LATENCY) $corner]
    set_clock_latency $latency [get_clocks clk]
    set_clock_latency $latency [get_clocks clk_ring]
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $::env(ABSTRACT_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    read_spef $::env(STAGE_DIR)/${stage}_$corner.spef
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name pvf_sector_$corner -cell_name pvf_sector \
    $::env(VIEW_DIR)/pvf_sector_$corner.lib
