# ============================================================================
# pvf_top_shift.sdc  top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# The forwarded clocks follow the bypass mux, so in shift they copy clk_scan.
create_generated_clock -name clk_fwd_west -source [get_ports clk_scan] \
    -master_clock clk_scan -divide_by 1 [get_ports clk_fwd_west]
create_generated_clock -name clk_fwd_east -source [get_ports clk_scan] \
    -master_clock clk_scan -divide_by 1 [get_ports clk_fwd_east]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode bypasses the PLL and the ring clock with clk_scan through both
# clock muxes, and every chain shifts. The bunch and ring clocks then reach
# no register and are held idle.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_ref]
set_case_analysis 0 [get_ports clk_ring]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register files have a typical view only, so they take 10%. This binds
# in flat timing, where the partitions' memories are visible.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set result_outputs [get_ports {res_valid res_vertex res_last res_lane_valid[*] res_data[*]}]
set other_outputs  [get_ports {clk_fwd_west clk_fwd_east ring_out scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $result_outputs
set_load 4  $other_outputs

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Functional ports, clk_scan
# ----------------------------------------------------------------------------

# The functional budgets hold in shift too, all against the mean arrival of
# the scan clock.
set scan_edge    [at_mean_arrival clk_scan]
set track_inputs [get_ports {trk_valid trk_last trk_data[*]}]
set ring_inputs  [get_ports {ring_in ring_shift ring_update}]

set_input_delay  {*}$scan_edge -max 370  $track_inputs
set_input_delay  {*}$scan_edge -min 0    $track_inputs
set_output_delay {*}$scan_edge -max 460  $result_outputs
set_output_delay {*}$scan_edge -min 0    $result_outputs
set_input_delay  {*}$scan_edge -max 8000 $ring_inputs
set_input_delay  {*}$scan_edge -min 0    $ring_inputs
set_output_delay {*}$scan_edge -max 8000 [get_ports ring_out]
set_output_delay {*}$scan_edge -min 0    [get_ports ring_out]

# The forwarded clocks follow clk_scan through the bypass, and the track and
# result budgets are timed against them at their pins too.
set_input_delay  -clock clk_fwd_west -add_delay -max 370 $track_inputs
set_input_delay  -clock clk_fwd_west -add_delay -min 0   $track_inputs
set_output_delay -clock clk_fwd_east -add_delay -max 460 $result_outputs
set_output_delay -clock clk_fwd_east -add_delay -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Scan ports, clk_scan at the pins
# ----------------------------------------------------------------------------

set_input_delay  -clock clk_scan -max 3000 [get_ports scan_in[*]]
set_input_delay  -clock clk_scan -min 0    [get_ports scan_in[*]]
set_output_delay -clock clk_scan -max 3000 [get_ports scan_out[*]]
set_output_delay -clock clk_scan -min 0    [get_ports scan_out[*]]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets still pass their synchronizers, now on clk_scan. The port to
# first stage delay is bounded by one scan period, with hold cut. The input
# delay is nominal and only gives the first stages a launching clock, as in
# functional mode.
set_input_delay 0 -clock clk_scan [get_ports {rst_n rst_ring_n}]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]
