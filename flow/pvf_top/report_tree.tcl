# ============================================================================
# report_tree.tcl  pvf_top clock insertion, skew and slew by corner
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set stage      $::env(REPORT_STAGE)
set mode       $::env(REPORT_MODE)
set corner     $::env(REPORT_CORNER)
set report_dir $::env(STAGE_DIR)/reports

read_db $::env(STAGE_DIR)/$stage.odb
set ::clock_tree_built 1
read_constraints $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && [file exists $::env(REPORT_SPEF)]} {
    read_spef $::env(REPORT_SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# A register's arrival is the mean of its early and late rising arrivals. The
# partition pins are reported by how far they lead the mean of the spine's
# registers, which should match the insertion delay of the partition's own
# tree in its view.
proc rise_arrival {pin} {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
        return ""
    }
    expr {($late + $early) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] [lindex $sorted end] $mean
}

source $::env(TOP_FLOW)/port_registers.tcl

set port_names [concat [port_registers {trk_*} in] [port_registers {res_*} out]]

set port_set [dict create]
foreach name $port_names {
    dict set port_set $name 1
}

set report [open $report_dir/${stage}_tree_${mode}_$corner.txt w]
puts $report [format "%-14s %6s %9s %9s %9s %9s %9s %19s" clock sinks min_ps max_ps \
    mean_ps skew_ps port_skew "partition lead_ps"]

# clk_ref reaches only the PLL, and the forwarded clocks only their ports.
set tree_clocks [dict get {func {clk clk_ring} shift {clk_scan}} $mode]
foreach name $tree_clocks {
    set arrivals {}
    set port_arrivals {}
    foreach pin [all_registers -clock $name -rise_clock $name -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} {
            continue
        }
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        lappend arrivals $arrival
        if {[dict exists $port_set [get_full_name $cell]]} {
            lappend port_arrivals $arrival
        }
    }
    if {![llength $arrivals]} {
        continue
    }
    lassign [summary $arrivals] low high mean

    set leads {}
    foreach pin [get_pins -quiet u_sector_*/[string map {clk_scan clk} $name]] {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
            lappend leads [expr {$mean - $arrival}]
        }
    }
    lassign [summary $leads] lead_low lead_high

    set port_skew 0.0
    foreach arrival $port_arrivals {
        set port_skew [expr {max($port_skew, abs($arrival - $mean))}]
    }
    puts $report [format "%-14s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name \
        [llength $arrivals] $low $high $mean [expr {$high - $low}] $port_skew $lead_low $lead_high]
    set ::tree_mean($name) $mean
}

# ----------------------------------------------------------------------------
# Ring clock lag
# ----------------------------------------------------------------------------

# In shift both partition clock pins take clk_scan, and clk_ring must arrive
# 0 to 80 ps after clk at every partition.
if {$mode eq "shift"} {
    set lags {}
    foreach pin [get_pins -quiet u_sector_*/clk_ring] {
        set inst [get_full_name [$pin instance]]
        set ring_arrival [rise_arrival $pin]
        set clk_arrival  [rise_arrival [get_pins $inst/clk]]
        if {$ring_arrival ne "" && $clk_arrival ne ""} {
            lappend lags [list $inst [expr {$ring_arrival - $clk_arrival}]]
        }
    }
    set lags [lsort -real -index 1 $lags]
    if {[llength $lags]} {
        puts $report [format "%-14s %9.1f ps at %s to %.1f ps at %s" ring_lag \
            [lindex $lags 0 1] [lindex $lags 0 0] [lindex $lags end 1] [lindex $lags end 0]]
    } else {
        puts $report [format "%-14s no arrival" ring_lag]
    }
}

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# Each forwarded clock leaves its port against the mean arrival of its master
# at the registers.
foreach {port master} {clk_fwd_west clk clk_fwd_east clk} {
    if {$mode eq "shift"} {
        set master clk_scan
    }
    set arrival [rise_arrival [get_ports $port]]
    if {$arrival ne "" && [info exists ::tree_mean($master)]} {
        puts $report [format "%-14s %26s %9.1f ps at the port, %+.1f ps from the mean of %s" \
            $port "" $arrival [expr {$arrival - $::tree_mean($master)}] $master]
    } else {
        puts $report [format "%-14s no arrival" $port]
    }
}

# ----------------------------------------------------------------------------
# Slew on the clock network
# ----------------------------------------------------------------------------

set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
puts $report [format "%-14s %9.1f ps at %s" worst_slew $worst_slew $worst_pin]
close $report
