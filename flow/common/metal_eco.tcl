# ============================================================================
# metal_eco.tcl  metal-only patch of a routed level on its spares
# ============================================================================

# The patch holds one statement a line, run in order; '#' starts a comment.
#
#   net   NAME                    new signal net
#   cut   INSTANCE PIN            the pin leaves its net
#   join  INSTANCE PIN NET        the pin joins NET; a spare input leaves its
#                                 tie net (spare_iKK_low) first
#   route NET                     the net's wires are built again as well
#
# Any other pin must be cut before it joins a net. 'route' is for nets that
# the patch leaves alone but the router cannot get past (DRT-1231).

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set stage_dir  $::env(STAGE_DIR)
set report_dir $stage_dir/reports
set final      $::env(ECO_FINAL)
file mkdir $report_dir

read_db $::env(ECO_START)
set_dont_use $::env(LAYOUT_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set_routing_layers -signal $::env(ECO_MIN_LAYER)-$::env(ECO_MAX_LAYER) \
    -clock M4-$::env(ECO_MAX_LAYER)

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# Spare gates and their tie nets are dont_touch, which refuses any change
# of their connections (ODB-0369, ODB-0370, ODB-0372). The flags are lifted
# for each edit and set again, so that later repairs leave a used spare as
# it is.
proc find_pin {instance_name pin_name} {
    set instance [$::block findInst $instance_name]
    if {$instance eq "NULL"} {
        error "metal_eco: no instance $instance_name"
    }
    set pin [$instance findITerm $pin_name]
    if {$pin eq "NULL"} {
        error "metal_eco: $instance_name has no pin $pin_name"
    }
    return $pin
}

proc find_net {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        error "metal_eco: no net $net_name"
    }
    return $net
}

proc edit_pin {pin net} {
    set old [$pin getNet]
    set flags {}
    foreach object [list [$pin getInst] $old $net] {
        if {$object ne "NULL"} {
            lappend flags $object [$object isDoNotTouch]
            $object setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $pin disconnect
    }
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
        $pin connect $net
    }
    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }
}

set touched [dict create]
set statements 0
global_route -start_incremental

set patch [open $::env(ECO_PATCH)]
foreach line [split [read $patch] \n] {
    set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
    if {[llength $words] == 0} {
        continue
    }
    incr statements
    switch -- [lindex $words 0]:[llength $words] {
        net:2 {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                error "metal_eco: net [lindex $words 1] exists"
            }
            odb::dbNet_create $block [lindex $words 1]
            dict set touched [lindex $words 1] 1
        }
        cut:3 {
            set pin [find_pin {*}[lrange $words 1 2]]
            if {[$pin getNet] eq "NULL"} {
                error "metal_eco: [join [lrange $words 1 2] /] is on no net"
            }
            edit_pin $pin NULL
        }
        join:4 {
            set pin [find_pin {*}[lrange $words 1 2]]
            set net [find_net [lindex $words 3]]
            set old [$pin getNet]
            set spare_input [expr {$old ne "NULL" && [$pin isInputSignal]
                && [string match spare_i*_low [$old getName]]}]
            if {$old ne "NULL" && !$spare_input} {
                error "metal_eco: [join [lrange $words 1 2] /] is on [$old getName]; cut it first"
            }
            if {[$pin isOutputSignal]} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        error "metal_eco: [lindex $words 3] is driven by [[$other getInst] getName] already"
                    }
                }
            }
            edit_pin $pin $net
        }
        route:2 {
            find_net [lindex $words 1]
            dict set touched [lindex $words 1] 1
        }
        default {
            error "metal_eco: cannot read '$line'"
        }
    }
}
close $patch

# Touched nets
foreach name [dict keys $touched] {
    set net [find_net $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        error "metal_eco: net $name is left with no pin"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal_eco: $statements statements, [dict size $touched] nets touched: [lsort [dict keys $touched]]"

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The router may move wires of untouched neighbours to make room, which a
# metal-only change allows. Cells and fill stay where they are.
detailed_route -output_drc $report_dir/${final}_drc.rpt \
    -bottom_routing_layer $::env(ECO_MIN_LAYER) \
    -top_routing_layer $::env(ECO_MAX_LAYER) -verbose 1

global_connect
check_placement
check_antennas -report_file $report_dir/${final}_antenna.rpt

set cells_after [llength [$block getInsts]]
puts "metal_eco: cells $cells_before before and $cells_after after"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches from the session.
save_stage $final
write_verilog -remove_cells $::env(ECO_FILL_CELLS) $stage_dir/$final.v

# One set of extraction rules, written under each corner's name
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $stage_dir/${final}_$corner.spef
}
