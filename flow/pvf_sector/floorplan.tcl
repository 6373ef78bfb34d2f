# ============================================================================
# floorplan.tcl  pvf_sector outline, macros, taps, grid, pins, scan
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl
file mkdir $::env(STAGE_DIR)/reports

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
set_dont_use $::env(LAYOUT_DONT_USE)
read_constraints $::env(FUNC_SDC)
run_hook post_sdc

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set width  $::env(SECTOR_DIE_WIDTH)
set height $::env(SECTOR_DIE_HEIGHT)
set margin $::env(SECTOR_CORE_MARGIN)

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(SECTOR_MIN_LAYER)-$::env(SECTOR_MAX_LAYER) \
    -clock M4-$::env(SECTOR_MAX_LAYER)

# ----------------------------------------------------------------------------
# Macros, taps and power grid
# ----------------------------------------------------------------------------

source $::env(SECTOR_FLOW)/pin_groups.tcl
source $::env(SECTOR_FLOW)/macros.tcl

set halo $::env(SECTOR_MACRO_HALO)
tapcell -distance $::env(SECTOR_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $halo -halo_width_y $halo

source $::env(SECTOR_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# Pins and scan flops
# ----------------------------------------------------------------------------

source $::env(SECTOR_FLOW)/pins.tcl
source $::env(FLOW_COMMON)/scan_swap.tcl

report_design_area
save_stage 2_floorplan
write_verilog $::env(STAGE_DIR)/2_floorplan.v
