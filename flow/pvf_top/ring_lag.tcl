# ============================================================================
# ring_lag.tcl  pvf_top clk_ring lag trimmed per partition
# ============================================================================

# In shift every partition needs clk_ring 0 to 80 ps behind clk at its pins
# (specification, section 5). The delay cells at the ring tree's root set the
# least lag on placement wires, but the routed ring branches came out up to
# 25 ps apart, which that window cannot hold. Here the lag is read at SS on
# global routes, in a session of its own, and each partition whose lag is
# below TOP_RING_LAG_TARGET gets delay cells in front of its clk_ring pin
# until it reaches it. More than TOP_RING_LAG_HIGH anywhere stops the flow.
#
# Environment: LAG_IN, LAG_OUT, TOP_RING_LAG_TARGET, TOP_RING_LAG_HIGH,
# TOP_RING_TRIM_CELL, TOP_MIN_LAYER, TOP_MAX_LAYER.

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_db $::env(STAGE_DIR)/$::env(LAG_IN).odb
set_dont_use $::env(LAYOUT_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
    -clock M4-$::env(TOP_MAX_LAYER)
global_route -allow_congestion
estimate_parasitics -global_routing

proc mean_rise_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc ring_lag {name} {
    expr {[mean_rise_arrival [get_pins $name/clk_ring]] - [mean_rise_arrival [get_pins $name/clk]]}
}

set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_sector_* [$inst getName]]} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort -dictionary $partitions]

# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

set target $::env(TOP_RING_LAG_TARGET)
set added  0
foreach name $partitions {
    set before [ring_lag $name]
    set count 0
    while {[ring_lag $name] < $target} {
        if {$count >= 6} {
            error [format "ring lag: %s still lags by %.1f ps after %d cells" $name [ring_lag $name] $count]
        }
        global_route -start_incremental
        insert_buffer -load_pins [get_pins $name/clk_ring] -buffer_cell $::env(TOP_RING_TRIM_CELL) \
            -buffer_name ${name}_ring_trim_$count -net_name ${name}_ring_trim_$count
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        incr count
        incr added
    }
    puts [format "ring lag: %s %.1f ps, %d cells, %.1f ps" $name $before $count [ring_lag $name]]
}

set lags [lsort -real [lmap name $partitions {ring_lag $name}]]
puts [format "ring lag: %d cells, clk_ring lags clk by %.1f to %.1f ps at SS on global routes" \
    $added [lindex $lags 0] [lindex $lags end]]
if {[lindex $lags end] > $::env(TOP_RING_LAG_HIGH)} {
    error [format "ring lag: %.1f ps at a partition, more than %.1f" \
        [lindex $lags end] $::env(TOP_RING_LAG_HIGH)]
}

check_placement
save_stage $::env(LAG_OUT)
