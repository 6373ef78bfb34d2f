# ============================================================================
# pvf_sector_shift.sdc  sector partition, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The top's bypass muxes put clk_scan on both clock ports.
create_clock -name clk_scan -period 10000 [get_ports {clk clk_ring}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode has the test controls high, as the top drives them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The functional budgets hold in shift too, against clk_scan. Scan ports
# count from the pin.
#   way     clock     from  max   min  ports
set budgets {
    input   clk_scan  mean  550   60   {trk_valid trk_last trk_data[*] hist_start vtx_valid vtx_bin[*] vtx_epoch rst_n}
    output  clk_scan  mean  500   0    {hist_ready hist_valid hist_data[*] score_valid score_last score_data[*]}
    input   clk_scan  pin   8000  0    {ring_in ring_shift ring_update ring_both_rst rst_ring_n}
    output  clk_scan  pin   8000  0    {ring_out}
    input   clk_scan  pin   3000  0    {scan_in[*]}
    output  clk_scan  pin   3000  0    {scan_out[*]}
}

foreach {way clock from max min ports} $budgets {
    set edge [list -clock $clock]
    if {$from eq "mean"} {
        set edge [at_mean_arrival $clock]
    }
    set_${way}_delay {*}$edge -max $max [get_ports $ports]
    set_${way}_delay {*}$edge -min $min [get_ports $ports]
}
