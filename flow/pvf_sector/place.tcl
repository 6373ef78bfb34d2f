# ============================================================================
# place.tcl  pvf_sector repair and detailed placement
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
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
save_stage 4_place
write_verilog $::env(STAGE_DIR)/4_place.v
