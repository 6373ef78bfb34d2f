# ============================================================================
# global_place.tcl  pvf_top first placement and spine scan chain
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl
file mkdir $::env(STAGE_DIR)/reports

read_db $::env(STAGE_DIR)/2_floorplan.odb
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The first placement only gives the flops their places for the chain, so it
# runs without timing.
set density $::env(TOP_PLACE_DENSITY)
global_placement -density $density

# The spine has one chain of its own, on scan_in[8] and scan_out[8], since
# the RTL threads chains 0 to 7 through the partitions. The stitch stays off
# until the shared walk takes its strip count apart from the chain count: one
# chain walked in one strip zigzags the width of the die and overflows the
# route past the PLL.
if {$::env(TOP_SCAN_STITCH)} {
    source $::env(FLOW_COMMON)/scan_stitch.tcl
}

global_placement -density $density -timing_driven -skip_initial_place

source $::env(FLOW_COMMON)/flow_checks.tcl

report_design_area
save_stage 3_global_place
write_verilog $::env(STAGE_DIR)/3_global_place.v
