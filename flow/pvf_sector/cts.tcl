# ============================================================================
# cts.tcl  pvf_sector clock trees and hold repair
# ============================================================================

source $::env(SECTOR_FLOW)/read_corners.tcl
source $::env(FLOW_COMMON)/hooks.tcl
source $::env(SECTOR_FLOW)/clock_nets.tcl
source $::env(SECTOR_FLOW)/modes.tcl

read_db $::env(STAGE_DIR)/4_place.odb
set_dont_use $::env(LAYOUT_DONT_USE)
unset_dont_use $::env(SECTOR_HOLD_DELAY_CELLS)
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock wire value is for M2. The tree is routed on M4 to
# M6, so it is estimated on M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Port buffering skips inputs under case analysis, so the test inputs get
# their buffers here. With the case analysis lifted, the electrical repair
# then builds the scan enable's buffer tree to its 4,051 flops.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
foreach port $test_inputs {
    set name [get_full_name $port]
    insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [get_nets $name] \
        -buffer_name port_buffer -net_name port_net
}
unset_case_analysis $test_inputs
estimate_parasitics -placement
repair_design
read_mode func
detailed_placement

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the register files on a macro tree of their own,
# clocked well before the flops. Their clock pins are taken off the clock
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set memory_pins [list]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin_name {wclk rclk} {
        set iterm [$inst findITerm $pin_name]
        lappend memory_pins [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Limits on skew and clock-pin slew are options of the tree builder in use,
# which its hook adds to the list.
set_cts_config -buf_list $::env(SECTOR_CTS_BUFFERS) -root_buf $::env(SECTOR_CTS_ROOT)
set ::cts_options [list \
    -sink_clustering_size $::env(SECTOR_CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(SECTOR_CTS_CLUSTER_DIAMETER)]
run_hook cts_limits
clock_tree_synthesis {*}$::cts_options

# Each register file gets a buffer of its own on a tree net some levels above
# the leaves. Its 25 fF clock pins would slow a leaf, and the earlier clock
# covers most of its 54 ps hold time, which the write paths have setup slack
# to pay for.
set levels $::env(SECTOR_MEMORY_CLOCK_LEVELS)
set memories [dict create]
foreach entry $memory_pins {
    lassign $entry iterm root_name
    dict lappend memories [[$iterm getInst] getName] $entry
}
dict for {name entries} $memories {
    lassign [lindex $entries 0] iterm root_name
    set net [tree_net_above [nearest_leaf_net $block $root_name $iterm] $levels]
    set pins [list]
    foreach entry $entries {
        set pin_iterm [lindex $entry 0]
        $pin_iterm connect $net
        lappend pins [get_pins $name/[[$pin_iterm getMTerm] getName]]
    }
    lassign [$iterm getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell $::env(SECTOR_MEMORY_CLOCK_BUFFER) -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name memory_clock -net_name memory_clock]
    set_dont_touch $buffer
    puts "memory clock: $name on [$net getName] through [get_full_name $buffer]"
}

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Scan chains by leaf
# ----------------------------------------------------------------------------

# The chains were stitched by location before the tree. Reordered by the
# leaf that clocks each flop, shift paths stay inside one leaf but at the
# joins between leaves, and need no hold cells elsewhere.
source $::env(FLOW_COMMON)/scan_restitch.tcl
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival once the tree exists, so
# the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold

# Hold is repaired on the global routes, not on placement wires, which
# read early paths shorter than the routes make them and over-pad them.
repair_timing -setup -setup_margin $::env(SECTOR_SETUP_MARGIN)
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
report_design_area
save_stage 5_cts
write_verilog $::env(STAGE_DIR)/5_cts.v
