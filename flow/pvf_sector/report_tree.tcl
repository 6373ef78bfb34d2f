# ============================================================================
# report_tree.tcl  pvf_sector clock tree and timing at one corner
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set stage_dir $::env(STAGE_DIR)
set corner    $::env(REPORT_CORNER)
set mode      $::env(REPORT_MODE)

read_db $stage_dir/8_final.odb
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $stage_dir/8_final_$corner.spef
set_propagated_clock [all_clocks]

set report [open $stage_dir/reports/8_final_${mode}_$corner.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "%-22s %10.1f ps" "${name}_mean_latency" [mean_clock_arrival $name]]
}
puts $report [format "%-22s %10.1f ps" setup_wns [sta::worst_slack -max]]
puts $report [format "%-22s %10.1f ps" setup_tns [sta::total_negative_slack -max]]
puts $report [format "%-22s %10.1f ps" hold_wns [sta::worst_slack -min]]
puts $report [format "%-22s %10.1f ps" hold_tns [sta::total_negative_slack -min]]
close $report

report_clock_latency -digits 1 > $stage_dir/reports/8_final_${mode}_${corner}_latency.rpt
report_clock_skew -setup -digits 1 > $stage_dir/reports/8_final_${mode}_${corner}_skew.rpt
report_clock_skew -hold -digits 1 >> $stage_dir/reports/8_final_${mode}_${corner}_skew.rpt
