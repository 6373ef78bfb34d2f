# ============================================================================
# pvf_top_func.sdc  top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_ref  -period 24951 [get_ports clk_ref]
create_clock -name clk_ring -period 20000 [get_ports clk_ring]

# The PLL output is 27 times the bunch clock, 924.1 ps.
create_generated_clock -name clk -source [get_ports clk_ref] -multiply_by 27 \
    [get_pins u_pll/clk_out]

# Forwarded copies of clk for the link receiver and the next stage. Their
# data keeps its budget against clk and is timed against them too (below).
create_generated_clock -name clk_fwd_west -source [get_pins u_pll/clk_out] \
    -master_clock clk -divide_by 1 [get_ports clk_fwd_west]
create_generated_clock -name clk_fwd_east -source [get_pins u_pll/clk_out] \
    -master_clock clk -divide_by 1 [get_ports clk_fwd_east]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode selects the PLL clock and the ring clock, with shift off.
# The scan clock and scan inputs are held low outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]
set_case_analysis 0 [get_ports scan_in[*]]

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
# Track input and result output, clk
# ----------------------------------------------------------------------------

set core_edge    [at_mean_arrival clk]
set track_inputs [get_ports {trk_valid trk_last trk_data[*]}]

set_input_delay  {*}$core_edge -max 370 $track_inputs
set_input_delay  {*}$core_edge -min 0   $track_inputs
set_output_delay {*}$core_edge -max 460 $result_outputs
set_output_delay {*}$core_edge -min 0   $result_outputs

# The receiver launches the tracks on clk_fwd_west and the next stage takes
# the results on clk_fwd_east, so the same budgets are timed against those
# clocks at their pins too. This holds each forwarded clock to the mean
# arrival at the port registers.
set_input_delay  -clock clk_fwd_west -add_delay -max 370 $track_inputs
set_input_delay  -clock clk_fwd_west -add_delay -min 0   $track_inputs
set_output_delay -clock clk_fwd_east -add_delay -max 460 $result_outputs
set_output_delay -clock clk_fwd_east -add_delay -min 0   $result_outputs

# ----------------------------------------------------------------------------
# Configuration ring, clk_ring at the pins
# ----------------------------------------------------------------------------

set ring_inputs [get_ports {ring_in ring_shift ring_update}]

set_input_delay  -clock clk_ring -max 8000 $ring_inputs
set_input_delay  -clock clk_ring -min 0    $ring_inputs
set_output_delay -clock clk_ring -max 8000 [get_ports ring_out]
set_output_delay -clock clk_ring -min 0    [get_ports ring_out]

# ----------------------------------------------------------------------------
# Scan outputs, clk_ring
# ----------------------------------------------------------------------------

# Outside shift the scan outputs follow the last register of each chain.
# They are timed loosely against the ring clock.
set ring_edge [at_mean_arrival clk_ring]

set_output_delay {*}$ring_edge -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$ring_edge -min 0    [get_ports scan_out[*]]

# The partitions' chains are joined here, each scan_out to the next scan_in
# of the same partition, and the partition views time those inputs for
# shift. With scan_en low a scan input reaches only deselected SI pins. The
# partition's equivalence check proves its stitched netlist, with scan_en
# held at 0, equal to its RTL, in which the scan inputs drive nothing, so
# the joints are cut in this mode.
set_false_path -through [get_pins u_sector_*/scan_in*]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are synchronized in every domain that they reach. The port to
# first stage delay is bounded by one period of that domain, and hold does
# not apply to a synchronized level.
#
# The input delays are nominal, because the ports are asynchronous. Without a
# launching clock the timer counts each synchronizer's first stage as an
# unconstrained endpoint, although the bound below applies to it.
set_input_delay 0 -clock clk                 [get_ports rst_n]
set_input_delay 0 -clock clk_ring -add_delay [get_ports rst_n]
set_input_delay 0 -clock clk_ring            [get_ports rst_ring_n]
set_max_delay 924   -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 20000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_ring]
set_max_delay 20000 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# ----------------------------------------------------------------------------
# PLL pins
# ----------------------------------------------------------------------------

# The lock detector gives lock no timing to clk_out, so lock is treated as an
# asynchronous level. Its delay to each synchronizer's first stage is bounded
# by one period of that domain, and hold is cut, as for the resets.
set_max_delay 924   -ignore_clock_latency -through [get_pins u_pll/lock] -to [get_clocks clk]
set_max_delay 20000 -ignore_clock_latency -through [get_pins u_pll/lock] -to [get_clocks clk_ring]
set_false_path -hold -through [get_pins u_pll/lock]

# The PLL samples its settings on clk_ref, and they change only while the
# core is held in reset. The crossing is bounded by one reference period,
# with hold cut.
set_max_delay 24951 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_ref]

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

# The drop and spill counts are Gray coded and can step in every clk period,
# so a status read is coherent only if their bits reach the first
# synchronizer stage less than one period apart. Their data paths are held
# to half a period, which leaves the other half for the spread of each clock
# over the eight registers at either end.
set_max_delay 462 -ignore_clock_latency -from [get_pins {u_track_router.drop_count*/CLK u_track_router.spill_count*/CLK}] -to [get_pins {u_top_ring.g_count_sync*stage_0*/D}]
