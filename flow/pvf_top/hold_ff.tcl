# ============================================================================
# hold_ff.tcl  pvf_top hold repair at FF in one mode
# ============================================================================

# The trees and the SS repair leave hold at FF to chance, since a session
# holds one corner: with several loaded, a generated clock's latency mixes
# them. This stage loads the FF views alone, the partitions' FF view among
# them, and pads what misses in the mode that it is given. Setup at SS is
# repaired again on the global routes.

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set mode $::env(HOLD_MODE)
read_db $::env(STAGE_DIR)/$::env(HOLD_IN).odb
set_dont_use $::env(LAYOUT_DONT_USE)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set before [sta::worst_slack -min]
set block  [ord::get_db_block]
set cells  [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

puts [format "hold at FF, %s: %.1f ps before, %.1f ps after, %d cells added" \
    $mode $before [sta::worst_slack -min] [expr {[llength [$block getInsts]] - $cells}]]
report_checks -path_delay min -group_path_count 5 -digits 1
save_stage $::env(HOLD_OUT)
if {$::env(HOLD_OUT) eq "5_cts"} {
    write_verilog $::env(STAGE_DIR)/5_cts.v
}
