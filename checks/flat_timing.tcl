# ============================================================================
# flat_timing.tcl  top and partitions timed flat with parasitics
# ============================================================================

set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set summary $::env(FLAT_SUMMARY)

foreach variable {FLAT_TOP_NETLIST FLAT_SECTOR_NETLIST FLAT_TOP_SPEF FLAT_SECTOR_SPEF FLAT_SDC FLAT_SOURCE_SDC FLAT_SECTOR_SDC} {
    if {![file readable $::env($variable)]} {
        error "$variable: cannot read $::env($variable)"
    }
}

# ----------------------------------------------------------------------------
# Views and netlists
# ----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
set_thread_count $::env(FLOW_THREADS)

# The partition netlist is read first, so that pvf_sector links to its
# gates and not to an abstract.
read_verilog $::env(FLAT_SECTOR_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier pvf_top

set sectors {}
for {set index 0} {$index < 8} {incr index} {
    set sector [get_cells -quiet u_sector_$index]
    if {[llength $sector] != 1} {
        error "no partition instance u_sector_$index"
    }
    lappend sectors $sector
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The partition's bounds between its own registers hold in every copy. The
# top's are in its resolved constraints already and are only listed here.
proc register_bounds {path} {
    set bounds {}
    set stream [open $path]
    foreach line [split [read $stream] \n] {
        if {![regexp {^set_max_delay.*-from \[get_pins} $line]} {
            continue
        }
        if {![regexp {^set_max_delay (\S+) -ignore_clock_latency -from \[get_pins \{([^\}]+)\}\] -to \[get_pins \{([^\}]+)\}\]$} \
                $line -> delay from to]} {
            close $stream
            error "$path: register bound not understood: $line"
        }
        lappend bounds [list $delay $from $to]
    }
    close $stream
    return $bounds
}

proc prefixed_pins {prefix patterns} {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $prefix $pattern}]]
    if {[llength $pins] == 0} {
        error "no pin matches $prefix$patterns"
    }
    return $pins
}

set register_bounds {}
foreach bound [register_bounds $::env(FLAT_SOURCE_SDC)] {
    lassign $bound delay from to
    lappend register_bounds [list top $delay [prefixed_pins "" $from] [prefixed_pins "" $to]]
}
foreach bound [register_bounds $::env(FLAT_SECTOR_SDC)] {
    lassign $bound delay from to
    foreach sector $sectors {
        set prefix    "[get_full_name $sector]/"
        set from_pins [prefixed_pins $prefix $from]
        set to_pins   [prefixed_pins $prefix $to]
        set_max_delay $delay -ignore_clock_latency -from $from_pins -to $to_pins
        lappend register_bounds [list [get_full_name $sector] $delay $from_pins $to_pins]
    }
}

read_spef $::env(FLAT_TOP_SPEF)
foreach sector $sectors {
    read_spef -path [get_full_name $sector] $::env(FLAT_SECTOR_SPEF)
}

# Drivers of nets without a load (unused outputs and inputs) carry no
# parasitics in an extraction, so only loaded nets are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "none" : "partial"}]
        continue
    }
    set name [string trim $line]
    if {$section eq "" || $name eq ""} {
        continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $name]
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $driver]
    }
    if {[llength $net] == 0} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
        lappend unannotated "$section $name"
    }
}
puts "[llength $unannotated] loaded drivers without full parasitics: [lrange $unannotated 0 9]"

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set report_dir [file dirname $summary]
set stem       $report_dir/flat_${mode}_${corner}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${stem}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > ${stem}_hold.rpt

# Hold from the track inputs, whose budgets count from the reference
# register that the top's own constraints name
set track_inputs [get_ports {trk_valid trk_last trk_data[*]}]
sta::redirect_string_begin
report_checks -path_delay min -from $track_inputs -digits 1
set track_report [sta::redirect_string_end]
set track_hold ""
regexp {(-?[0-9.]+)\s+slack} $track_report -> track_hold
set track_reference "-"
set stream [open $::env(FLAT_SDC)]
foreach line [split [read $stream] \n] {
    if {[regexp {set_input_delay .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{trk_data\[0\]\}\]} $line -> pin]} {
        set track_reference $pin
    }
}
close $stream

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

# ----------------------------------------------------------------------------
# Clock arrival across the boundary
# ----------------------------------------------------------------------------

# The registers of every partition must see each clock together with the
# spine's, within 5% of the period or 30 ps of the spine's mean arrival.
set arrivals [dict create]
foreach pin [all_registers -clock_pins] {
    set name  [get_full_name $pin]
    set group [expr {[regexp {^(u_sector_\d+)/} $name -> sector] ? $sector : "spine"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        dict lappend arrivals [get_name $clock] $group $arrival
    }
}
set skew_lines {}
set skew_failed 0
dict for {clock entries} $arrivals {
    set groups [dict create]
    foreach {group arrival} $entries {
        dict lappend groups $group $arrival
    }
    if {![dict exists $groups spine] || [dict size $groups] < 2} {
        continue
    }
    set spine  [dict get $groups spine]
    set mean   [expr {[tcl::mathop::+ {*}$spine] / double([llength $spine])}]
    set window [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    foreach group [lsort [dict keys $groups]] {
        if {$group eq "spine"} {
            continue
        }
        set values [dict get $groups $group]
        set offset [expr {[tcl::mathop::+ {*}$values] / double([llength $values]) - $mean}]
        set ok [expr {abs($offset) <= $window}]
        set skew_failed [expr {$skew_failed || !$ok}]
        lappend skew_lines [format "%s  %s %s: %s registers of %s %+.1f ps from the spine's mean %.1f, within %.1f" \
            [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $group $clock $offset $mean $window]
    }
}

# ----------------------------------------------------------------------------
# Register bounds
# ----------------------------------------------------------------------------

# Each bound holds the data paths of a Gray-coded count. The skew between its
# bits at the first synchronizer stage is at most the longest data path with
# setup, plus the spread of the launching clock over the Gray register and
# of the capturing clock over the stage, and must stay under one clk period.
proc arrival_spread {clock_pins} {
    set late  {}
    set early {}
    foreach pin $clock_pins {
        lappend late  [get_property $pin arrival_max_rise]
        lappend early [get_property $pin arrival_min_rise]
    }
    return [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}]
}

set bound_lines  {}
set bound_failed 0
foreach bound $register_bounds {
    set period [get_property [get_clocks clk] period]
    lassign $bound owner delay from_pins to_pins
    set paths [find_timing_paths -from $from_pins -to $to_pins -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        lappend bound_lines "FAIL  $mode $corner: $owner bound of $delay ps times no path"
        set bound_failed 1
        continue
    }
    set slack   [get_property [lindex $paths 0] slack]
    set capture [lmap pin $to_pins {get_pins [regsub {/D$} [get_full_name $pin] /CLK]}]
    set launch_spread  [arrival_spread $from_pins]
    set capture_spread [arrival_spread $capture]
    set skew [expr {$delay - $slack + $launch_spread + $capture_spread}]
    set ok   [expr {$slack >= 0 && $skew < $period}]
    set bound_failed [expr {$bound_failed || !$ok}]
    lappend bound_lines [format "%s  %s %s: %s Gray bound %s ps, slack %.1f ps, clock spreads %.1f and %.1f ps, skew at most %.1f ps of %.1f" \
        [expr {$ok ? "PASS" : "FAIL"}] $mode $corner $owner $delay $slack $launch_spread $capture_spread $skew $period]
}

# The partitions' clock pins are seen here with their real loads, which the
# top's abstract view does not give.
source [file join [file dirname [info script]] clock_slew.tcl]
set slew_limit [clock_path_limit $::env(FLAT_SDC)]
lassign [clock_tree_slew $slew_limit] tree_pins worst_slew worst_pin slew_over

set out [open $summary w]
puts $out [format "%-6s %-4s setup WNS %9.1f ps  TNS %11.1f ps  hold WNS %9.1f ps  TNS %11.1f ps" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
set failed [expr {$skew_failed || $bound_failed}]
puts $out [format "NOTE  %s %s: track inputs count from %s, worst hold from them %s ps" \
    $mode $corner $track_reference [expr {$track_hold eq "" ? "none" : $track_hold}]]
foreach line [concat $skew_lines $bound_lines] {
    puts $out $line
}
if {$slew_limit eq ""} {
    puts $out [format "NOTE  %s %s: %d clock tree pins, worst slew %.1f ps at %s, no clock-path limit" \
        $mode $corner $tree_pins $worst_slew $worst_pin]
} else {
    set slew_ok [expr {[llength $slew_over] == 0}]
    set failed [expr {$failed || !$slew_ok}]
    puts $out [format "%s  %s %s: %d clock tree pins, worst slew %.1f ps at %s, %d over %s ps" \
        [expr {$slew_ok ? "PASS" : "FAIL"}] $mode $corner $tree_pins $worst_slew $worst_pin \
        [llength $slew_over] $slew_limit]
}
if {[llength $unannotated] > 0} {
    puts $out "FAIL  $mode $corner: [llength $unannotated] loaded drivers without full parasitics, first [lindex $unannotated 0 1]"
    set failed 1
}
if {$setup_wns < 0} {
    puts $out "FAIL  $mode $corner: setup slack [format %.1f $setup_wns] ps"
    set failed 1
}
if {$hold_wns < 0} {
    puts $out "FAIL  $mode $corner: hold slack [format %.1f $hold_wns] ps"
    set failed 1
}
if {!$failed} {
    puts $out "PASS  $mode $corner: no negative slack"
}
close $out
puts [exec cat $summary]
exit $failed
