# ============================================================================
# floorplan.tcl  pvf_top die, partitions, PLL, grid and pins
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)
run_hook post_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Four partition columns with channels between them, and two partition rows
# around the spine. The rows of the spine stop one row short of each
# partition edge, so that the outer rails keep their spacing to the
# partitions' obstructions.
set row_h  0.270
set site_w 0.054

set sector_master [[ord::get_db] findMaster pvf_sector]
set sector_w [expr {[$sector_master getWidth] / double($dbu)}]
set sector_h [expr {[$sector_master getHeight] / double($dbu)}]

set channel     $::env(TOP_CHANNEL)
set edge        $::env(TOP_EDGE)
set spine_rows  $::env(TOP_SPINE_ROWS)
set edge_rows   [expr {int(ceil($edge / $row_h - 1e-6))}]
set sector_rows [expr {int(ceil($sector_h / $row_h - 1e-6))}]

set column_pitch [expr {$sector_w + $channel}]
set die_w [expr {ceil((2 * $edge + 4 * $sector_w + 3 * $channel) / $site_w - 1e-6) * $site_w}]
set die_h [expr {(2 * ($edge_rows + $sector_rows) + $spine_rows) * $row_h}]
set edge_x [expr {($die_w - 4 * $sector_w - 3 * $channel) / 2.0}]

set spine_y0 [expr {($edge_rows + $sector_rows) * $row_h}]
set spine_y1 [expr {$spine_y0 + $spine_rows * $row_h}]

puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, spine %.3f to %.3f um" \
    $sector_w $sector_h $die_w $die_h $spine_y0 $spine_y1]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_w $die_h] \
    -core_area [list 0 0 $die_w $die_h]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $::env(TOP_MIN_LAYER)-$::env(TOP_MAX_LAYER) \
    -clock M4-$::env(TOP_MAX_LAYER)

set gap [expr {$::env(TOP_RAIL_GAP_ROWS) * $row_h}]
foreach row [$block getRows] {
    set y [expr {[lindex [$row getOrigin] 1] / double($dbu)}]
    if {$y < $spine_y0 + $gap - 1e-3 || $y > $spine_y1 - $gap - $row_h + 1e-3} {
        odb::dbRow_destroy $row
    }
}

# ----------------------------------------------------------------------------
# Partitions, PLL and taps
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/macros.tcl

tapcell -distance $::env(TOP_TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x 0 -halo_width_y 0

# ----------------------------------------------------------------------------
# Bumps, power grid and pins
# ----------------------------------------------------------------------------

source $::env(TOP_FLOW)/bumps.tcl
source $::env(TOP_FLOW)/pdn.tcl
source $::env(TOP_FLOW)/pins.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source $::env(FLOW_COMMON)/scan_swap.tcl

report_design_area
save_stage 2_floorplan
write_verilog $::env(STAGE_DIR)/2_floorplan.v
