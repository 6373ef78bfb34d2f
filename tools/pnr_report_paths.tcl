# ============================================================================
# pnr_report_paths.tcl  failing paths by register, for diagnosis
# ============================================================================

report_failing_paths -format tsv -max_count 200 \
    -file $::env(STAGE_DIR)/reports/$::env(REPORT_STAGE)_$::env(REPORT_MODE)_failing.tsv
