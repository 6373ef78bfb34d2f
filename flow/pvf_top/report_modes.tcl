# ============================================================================
# report_modes.tcl  pvf_top placed timing and area in one mode
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set stage      $::env(REPORT_STAGE)
set mode       $::env(REPORT_MODE)
set report_dir $::env(STAGE_DIR)/reports

read_db $::env(STAGE_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage ne "4_place"}]
read_constraints $::env(REPORT_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 \
    > $report_dir/${stage}_${mode}_hold.rpt
run_hook report_paths

set summary [open $report_dir/${stage}_${mode}.txt w]
puts $summary [format "%-24s %10.1f ps" "${mode}_setup_wns" [sta::worst_slack -max]]
puts $summary [format "%-24s %10.1f ps" "${mode}_setup_tns" [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.1f ps" "${mode}_hold_wns" [sta::worst_slack -min]]
puts $summary [format "%-24s %10.1f ps" "${mode}_hold_tns" [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------

# The spine is the area of the rows, which excludes the partitions, the
# channels and the PLL with its halo.
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set die_area [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]

    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
    }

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
    set cell_area [dict get $areas cells]
    set tap_area  [dict get $areas taps]
    set used [expr {$cell_area + $tap_area + [dict get $areas macros]}]
    puts $summary [format "%-24s %10.1f um2" die_area $die_area]
    puts $summary [format "%-24s %10.1f um2" spine_row_area $row_area]
    puts $summary [format "%-24s %10.1f um2" cell_area $cell_area]
    puts $summary [format "%-24s %10.1f um2" tap_area $tap_area]
    puts $summary [format "%-24s %10.1f um2" macro_area [dict get $areas macros]]
    puts $summary [format "%-24s %10.1f %%" spine_utilization [expr {100 * ($cell_area + $tap_area) / $row_area}]]
    puts $summary [format "%-24s %10.1f %%" die_utilization [expr {100 * $used / $die_area}]]
    puts $summary [format "%-24s %10d" cells [dict get $counts cells]]
    puts $summary [format "%-24s %10d" scan_flops [dict get $counts flops]]
    puts $summary [format "%-24s %10.1f %%" slvt_share \
        [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
}
close $summary
