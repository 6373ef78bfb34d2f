# ============================================================================
# eco_slack.tcl  slack of every end, one corner and mode
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

read_db $::env(SLACK_DB)
set_dont_use $::env(LAYOUT_DONT_USE)
set ::clock_tree_built 1
read_constraints $::env(SLACK_SDC)
run_hook post_sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SLACK_SPEF)
set_propagated_clock [all_clocks]

# Worst path to each end
set out [open $::env(SLACK_OUT) w]
foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -group_path_count 100000 \
                   -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        puts $out [format "end %s %s %.2f" $kind \
            [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}

# Worst path through each net whose wires moved
foreach name [split [string trim [read [open $::env(SLACK_NETS)]]] \n] {
    if {$name eq ""} {
        continue
    }
    foreach kind {max min} {
        set paths [find_timing_paths -path_delay $kind -through [get_nets $name]]
        foreach path $paths {
            puts $out [format "net %s %s %.2f %s" $kind $name [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $out
