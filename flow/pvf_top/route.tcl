# ============================================================================
# route.tcl  pvf_top global and detailed routing
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_db $::env(STAGE_DIR)/5_cts.odb
set_dont_use $::env(LAYOUT_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set report_dir $::env(STAGE_DIR)/reports
set min_layer  $::env(TOP_MIN_LAYER)
set max_layer  $::env(TOP_MAX_LAYER)

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

# Signals stay on M2 to M7, with M8 and M9 left to the supplies. The
# obstructions that the floorplan put over the PLL and its halo keep M1 to M6
# clear there.
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
set route_stage 6_global
file delete $report_dir/6_global_congestion.rpt
global_route -congestion_report_file $report_dir/6_global_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

# Hold was repaired on the placed trees in both modes. On the global routes
# only the ends that now miss are padded, with a margin just under zero,
# because a padded port path of the ring can break its setup in shift mode,
# which this session does not see.
repair_timing -setup
repair_timing -hold -hold_margin -1
global_connect
detailed_placement
check_placement
file delete $report_dir/6_global_congestion.rpt
global_route -congestion_report_file $report_dir/6_global_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing

set global_setup [sta::worst_slack -max]
set global_hold  [sta::worst_slack -min]
source $::env(TOP_FLOW)/crossing.tcl

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/6_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
global_connect

save_stage 6_route
write_verilog $::env(STAGE_DIR)/6_route.v

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $report_dir/6_route_drc.rpt]} {
    set file [open $report_dir/6_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}
set summary [open $report_dir/6_route.txt w]
puts $summary [format "%-24s %10.1f ps" global_route_setup_wns $global_setup]
puts $summary [format "%-24s %10.1f ps" global_route_hold_wns $global_hold]
puts $summary [format "%-24s %10d" router_violations $violations]
close $summary
