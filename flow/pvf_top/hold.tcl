# ============================================================================
# hold.tcl  pvf_top hold repair on global routes, one corner and mode a session
# ============================================================================

# Hold is repaired on the wires of a global route, which read early paths as
# long as the routes will make them; placement wires read them shorter and
# the repair then pads more than the routed layout needs. A session holds one
# corner (CORNER_LIBS, the partitions' view of that corner among them),
# since with several loaded a generated clock's latency mixes them, and one
# mode (HOLD_MODE). Setup of the same mode is seen by the repair, which
# keeps it; setup at SS in func is repaired again by the routing stage.
#
# The repair pads only the ends that miss the margin. By default it also
# pads ends that already meet it, to keep slack in hand: on the first trial
# of this stage (FF, func) that took 959 cells where the ends that missed
# needed 277, and left the ring inputs 170 ps over the margin.
#
# Environment: HOLD_MODE (func|shift), HOLD_IN, HOLD_OUT, HOLD_CORNER (for
# the message), TOP_HOLD_MARGIN, TOP_HOLD_DELAY_CELLS, TOP_MIN_LAYER,
# TOP_MAX_LAYER.

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
read_db $::env(STAGE_DIR)/$::env(HOLD_IN).odb
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(TOP_HOLD_DELAY_CELLS)
set ::clock_tree_built 1
read_constraints [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FUNC_SDC)}]
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The layers of the routing stage
set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
    -clock M4-$::env(TOP_MAX_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing

set before [sta::worst_slack -min]
set block  [ord::get_db_block]
set cells  [llength [$block getInsts]]

global_route -start_incremental
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -hold_missed_only
global_connect
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing

puts [format "hold at %s, %s, on global routes: %.1f ps before, %.1f ps after, %d cells added" \
    $corner $mode $before [sta::worst_slack -min] [expr {[llength [$block getInsts]] - $cells}]]
report_checks -path_delay min -group_path_count 5 -digits 1
save_stage $::env(HOLD_OUT)
if {$::env(HOLD_OUT) eq "5_cts"} {
    write_verilog $::env(STAGE_DIR)/5_cts.v
}
