# ============================================================================
# abstract_lib.tcl  pvf_sector timing view for one corner
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set corner $::env(VIEW_CORNER)
read_db $::env(STAGE_DIR)/4_place.odb
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints $::env(ABSTRACT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The placed partition has no clock tree yet, so the tree's target insertion
# delay for this corner stands in for it.
set latency [dict get $::env(SECTOR_TREE_LATENCY) $corner]
set_clock_latency $latency [get_clocks clk]
set_clock_latency $latency [get_clocks clk_ring]

estimate_parasitics -placement
write_timing_model -library_name pvf_sector_$corner -cell_name pvf_sector \
    $::env(VIEW_DIR)/pvf_sector_$corner.lib
