# ============================================================================
# global_place.tcl  pvf_sector first placement and scan stitching
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl
file mkdir $::env(STAGE_DIR)/reports

read_db $::env(STAGE_DIR)/2_floorplan.odb
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The first placement only gives the flops their places for the chains, so it
# runs without timing.
set density $::env(SECTOR_PLACE_DENSITY)
global_placement -density $density

source $::env(FLOW_COMMON)/scan_stitch.tcl

global_placement -density $density -timing_driven -skip_initial_place

source $::env(FLOW_COMMON)/flow_checks.tcl

report_design_area
save_stage 3_global_place
write_verilog $::env(STAGE_DIR)/3_global_place.v
