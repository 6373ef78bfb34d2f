# ============================================================================
# place.tcl  pvf_top repair, detailed placement and trial route
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_db $::env(STAGE_DIR)/3_spares.odb
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

buffer_ports
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0

# Timing-driven global placement leaves buffers at some ports, which
# buffer_ports takes for port buffers, and setup repair may then remove
# them. Ports left so get their buffer again.
buffer_ports
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
save_stage 4_place
write_verilog $::env(STAGE_DIR)/4_place.v

# ----------------------------------------------------------------------------
# Trial route past the PLL
# ----------------------------------------------------------------------------

# The route is not kept. It shows whether the spine carries the west-east
# traffic past the PLL on M2, M4 and M6.
set report_dir $::env(STAGE_DIR)/reports
file delete $report_dir/4_place_congestion.rpt
global_route -congestion_report_file $report_dir/4_place_congestion.rpt -allow_congestion -verbose

source $::env(TOP_FLOW)/crossing.tcl
