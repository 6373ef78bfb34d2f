# ============================================================================
# report_modes.tcl  pvf_sector placed timing and area in one mode
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set stage      $::env(REPORT_STAGE)
set mode       $::env(REPORT_MODE)
set report_dir $::env(STAGE_DIR)/reports

read_db $::env(STAGE_DIR)/$stage.odb
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints $::env(REPORT_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 \
    > $report_dir/${stage}_${mode}_hold.rpt
run_hook report_paths

set summary [open $report_dir/${stage}_${mode}.txt w]
puts $summary [format "%-22s %10.1f ps" "${mode}_setup_wns" $setup_wns]
puts $summary [format "%-22s %10.1f ps" "${mode}_setup_tns" $setup_tns]
puts $summary [format "%-22s %10.1f ps" "${mode}_hold_wns" $hold_wns]
puts $summary [format "%-22s %10.1f ps" "${mode}_hold_tns" $hold_tns]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

    set areas  [dict create cells 0.0 taps 0.0 macros 0.0]
    set counts [dict create cells 0 taps 0 macros 0 flops 0 slvt 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match TAPCELL* $name]} {
            set kind taps
        } elseif {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        } else {
            set kind cells
            if {[string match *_SL $name]} {
                dict incr counts slvt
            }
            if {[string match SDFH* $name]} {
                dict incr counts flops
            }
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
        dict incr counts $kind
    }
    set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
    puts $summary [format "%-22s %10.1f um2" core_area $core_area]
    puts $summary [format "%-22s %10.1f um2" cell_area [dict get $areas cells]]
    puts $summary [format "%-22s %10.1f um2" tap_area [dict get $areas taps]]
    puts $summary [format "%-22s %10.1f um2" macro_area [dict get $areas macros]]
    puts $summary [format "%-22s %10.1f %%" utilization [expr {100 * $used / $core_area}]]
    puts $summary [format "%-22s %10d" cells [dict get $counts cells]]
    puts $summary [format "%-22s %10d" scan_flops [dict get $counts flops]]
    puts $summary [format "%-22s %10.1f %%" slvt_share \
        [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]

    # Global route probe for congestion, and the setup it leaves. The
    # database is not written back.
    sta::redirect_string_begin
    global_route -congestion_iterations 30 -allow_congestion -verbose
    set route_text [sta::redirect_string_end]
    set overflow -1
    set route_usage 0
    foreach line [split $route_text \n] {
        if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage total]} {
            set overflow $total
            set route_usage $usage
        }
    }
    estimate_parasitics -global_routing
    puts $summary [format "%-22s %10d" route_overflow $overflow]
    puts $summary [format "%-22s %10.1f %%" route_usage $route_usage]
    puts $summary [format "%-22s %10.1f ps" routed_setup_wns [sta::worst_slack -max]]
    set route_report [open $report_dir/${stage}_global_route.txt w]
    puts $route_report $route_text
    close $route_report
}
close $summary
