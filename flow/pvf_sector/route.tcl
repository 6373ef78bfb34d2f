# ============================================================================
# route.tcl  pvf_sector global and detailed routing
# ============================================================================

source $::env(SECTOR_FLOW)/read_corners.tcl
source $::env(FLOW_COMMON)/hooks.tcl
source $::env(SECTOR_FLOW)/modes.tcl

set step $::env(ROUTE_STEP)
set report_dir $::env(STAGE_DIR)/reports
if {$step eq "global"} {
    read_db $::env(STAGE_DIR)/5_cts.odb
} else {
    read_db $::env(STAGE_DIR)/6_1_global_route.odb
}
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(SECTOR_HOLD_DELAY_CELLS)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Signals stay on M2 to M6, and the clock tree on M4 to M6, so the top's own
# wires on M7 cross the partition freely.
set_routing_layers -signal $::env(SECTOR_MIN_LAYER)-$::env(SECTOR_MAX_LAYER) \
    -clock M4-$::env(SECTOR_MAX_LAYER)

if {$step eq "global"} {

    # ------------------------------------------------------------------------
    # Global route and repair on its wires; hold is repaired here alone
    # ------------------------------------------------------------------------

    # Hold repair pads only the ends that miss the margin
    # (-hold_missed_only). By default it also pads ends that meet it, to
    # keep slack in hand, which gave most of the partition's hold cells.

    global_route -guide_file $::env(STAGE_DIR)/6_1_global_route.guide \
        -congestion_iterations 50 \
        -congestion_report_file $report_dir/6_1_congestion.rpt -verbose
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min

    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SECTOR_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(SECTOR_HOLD_MARGIN) -hold_missed_only \
        -max_buffer_percent $::env(SECTOR_HOLD_BUFFER_PERCENT)
    repair_shift_hold
    global_connect
    detailed_placement
    global_route -end_incremental -guide_file $::env(STAGE_DIR)/6_1_global_route.guide

    check_placement
    estimate_parasitics -global_routing
    report_tns
    report_wns
    report_worst_slack -min
    report_design_area
    save_stage 6_1_global_route

} else {

    # ------------------------------------------------------------------------
    # Detailed route
    # ------------------------------------------------------------------------

    read_guides $::env(STAGE_DIR)/6_1_global_route.guide
    detailed_route -output_drc $report_dir/6_route_drc.rpt \
        -bottom_routing_layer $::env(SECTOR_MIN_LAYER) \
        -top_routing_layer $::env(SECTOR_MAX_LAYER) \
        -droute_end_iter $::env(SECTOR_ROUTE_ITERATIONS) \
        -or_seed $::env(SECTOR_ROUTE_SEED) -verbose 1

    check_antennas -report_file $report_dir/6_route_antenna.rpt
    save_stage 6_route
}
