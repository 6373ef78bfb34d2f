# ============================================================================
# pvf_sector_func.sdc  sector partition, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 924.2 [get_ports clk]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode has the test controls low, as the top drives them, and
# the scan inputs held low outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in[*]]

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

# Spine ports count from the mean clock arrival, ring ports from the pin.
# The scan outputs are timed against the ring clock outside shift.
#   way     clock     from  max   min  ports
set budgets {
    input   clk       mean  550   60   {trk_valid trk_last trk_data[*] hist_start vtx_valid vtx_bin[*] vtx_epoch rst_n}
    output  clk       mean  500   0    {hist_ready hist_valid hist_data[*] score_valid score_last score_data[*]}
    input   clk_ring  pin   8000  0    {ring_in ring_shift ring_update ring_both_rst rst_ring_n}
    output  clk_ring  pin   8000  0    {ring_out}
    output  clk_ring  pin   3000  0    {scan_out[*]}
}

foreach {way clock from max min ports} $budgets {
    set edge [list -clock $clock]
    if {$from eq "mean"} {
        set edge [at_mean_arrival $clock]
    }
    set_${way}_delay {*}$edge -max $max [get_ports $ports]
    set_${way}_delay {*}$edge -min $min [get_ports $ports]
}

# ----------------------------------------------------------------------------
# Crossings between clk and clk_ring
# ----------------------------------------------------------------------------

# The two clocks are asynchronous. Every crossing passes a synchronizer or
# a register qualified by one, and is bounded by one period of the capturing
# clock, with hold cut.
set_max_delay 20000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 924 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]

# The guard count is Gray coded and can step in every clk period, so a status
# read is coherent only if its bits reach the first synchronizer stage less
# than one period apart. Their data paths are held to half a period, which
# leaves the other half for the spread of each clock over the eight
# registers at either end.
set_max_delay 462 -ignore_clock_latency -from [get_pins {u_ingress.guard_gray*/CLK}] -to [get_pins {u_ring.status_sync*stage_0*/D}]
