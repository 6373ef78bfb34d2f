# ============================================================================
# cts_shift.tcl  pvf_top scan clock tree, ring tree delay and scan ports
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_db $::env(STAGE_DIR)/5_1_cts.odb
set_dont_use $::env(LAYOUT_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_scan
# ----------------------------------------------------------------------------

# clk_scan is held in functional mode, so the functional trees end at the two
# clock muxes and leave its wire from the west pin unbuffered. Its own tree
# is that wire. The builder also resizes the cells of the functional trees
# behind the muxes, which breaks their balance, so every cell that it did not
# add gets its master and place back.
set block [ord::get_db_block]
set kept [dict create]
foreach inst [$block getInsts] {
    dict set kept [$inst getName] [list [$inst getMaster] [$inst getLocation] [$inst getOrient]]
}

clock_tree_synthesis -clk_nets [get_nets clk_scan]

set restored 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $kept $name]} {
        continue
    }
    lassign [dict get $kept $name] master location orient
    if {[$inst getMaster] ne $master || [$inst getLocation] ne $location} {
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
        }
        $inst setOrient $orient
        $inst setLocation {*}$location
        incr restored
    }
}
puts "clk_scan tree: [expr {[llength [$block getInsts]] - [dict size $kept]}] cells added, $restored functional tree cells restored"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ring tree delay
# ----------------------------------------------------------------------------

# Each partition holds its paths between the two trees against clk_ring
# arriving 0 to 80 ps after clk at its pins (specification, section 5), and
# its sign-off times both pins together; flat timing of both levels then
# reads a path from a ring register to a clk register with the lag at the
# pins less the derating on the two branches above them. The scan tree
# leaves the pins nearly level, so the ring tree's root net gets delay cells
# behind its clock mux until every partition's clk_ring pin lags its clk pin
# by at least TOP_RING_LAG_LOW at this session's corner (SS), with the mean
# of the early and late arrivals; more than TOP_RING_LAG_HIGH at any
# partition stops the flow. They are added after the scan tree, which would
# otherwise balance them away. The lag of each partition is trimmed on
# global routes afterwards (ring_lag.tcl), since placement wires read the
# ring branches 20 to 30 ps short.
set ring_net [[[$block findInst u_sector_0] findITerm clk_ring] getNet]
while 1 {
    set driver ""
    foreach iterm [$ring_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
    if {$input eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
        break
    }
    set ring_net [$input getNet]
}

proc mean_rise_arrival {pin} {
    expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# The lag of clk_ring behind clk at each partition's pins, in ps
proc ring_lags {} {
    set lags {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match u_sector_* [$inst getName]]} {
            continue
        }
        set name [$inst getName]
        lappend lags [expr {[mean_rise_arrival [get_pins $name/clk_ring]] \
                          - [mean_rise_arrival [get_pins $name/clk]]}]
    }
    return [lsort -real $lags]
}

set lag_low  $::env(TOP_RING_LAG_LOW)
set lag_high $::env(TOP_RING_LAG_HIGH)
set index 0
while 1 {
    set lags [ring_lags]
    puts [format "ring tree: %d delay cells, clk_ring lags clk by %.1f to %.1f ps at the partitions" \
        $index [lindex $lags 0] [lindex $lags end]]
    if {[lindex $lags 0] >= $lag_low} {
        break
    }
    if {$index >= 8} {
        error "ring tree: clk_ring still lags by [format %.1f [lindex $lags 0]] ps after $index delay cells"
    }
    insert_buffer -net [get_nets [$ring_net getName]] -buffer_cell $::env(TOP_RING_DELAY_CELL) \
        -buffer_name ring_tree_delay_$index -net_name ring_tree_delay_$index
    incr index
    detailed_placement
    estimate_parasitics -placement
}
if {[lindex $lags end] > $lag_high} {
    error [format "ring tree: clk_ring lags clk by %.1f ps at a partition, more than %.1f" \
        [lindex $lags end] $lag_high]
}
puts "ring tree: $index delay cells behind [$driver getName] on [$ring_net getName]"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The partitions' scan inputs come straight from the ports and are held in
# functional mode, where the port buffers and the repair leave them alone.
# Each gets a buffer at its port here, and the repair in this mode then
# buffers the long way to the partition.
set port_buffer $::env(SCAN_PORT_BUFFER)
set dbu [$block getDbUnitsPerMicron]
set buffered 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getMaster] isBlock]} {
        set box [$bterm getBBox]
        insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
            -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]] \
            -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
        incr buffered
    }
}
puts "scan ports: $buffered partition scan inputs buffered"

# Both modes hold scan_en and test_mode constant, and the timer computes no
# slew on a constant net, so the electrical repair never saw their trees (a
# forwarded clock gate's SE pin read 333 ps in sign-off against 320). The
# case analysis is lifted for this repair, with 10% of margin on slew since
# the extracted wires read about 4% slower than placement wires.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -digits 1
report_design_area
save_stage 5_2_cts_shift
