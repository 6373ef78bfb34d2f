# ============================================================================
# modes.tcl  switching between the functional and shift constraints
# ============================================================================

# A later read_sdc keeps the case analysis of an earlier one, so the constant
# scan inputs of the functional mode are released before shift is read.
# Clocks, budgets and exceptions of the other mode go with its clocks.
proc read_mode {mode} {
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_in*]
        read_constraints $::env(SHIFT_SDC)
    } else {
        read_constraints $::env(FUNC_SDC)
    }
    run_hook post_sdc
    set_propagated_clock [all_clocks]
}

# Hold repair in shift, where both trees carry clk_scan and the chains start
# at pins timed from 0 ps. The functional mode cuts both.
proc repair_shift_hold {} {
    read_mode shift
    repair_timing -hold -hold_margin $::env(SECTOR_HOLD_MARGIN) \
        -max_buffer_percent $::env(SECTOR_HOLD_BUFFER_PERCENT)
    global_connect
    read_mode func
}
