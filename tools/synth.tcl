# ============================================================================
# synth.tcl  gate synthesis of one level at SS
# ============================================================================

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)
set rpt_dir  $::env(SYNTH_REPORT_DIR)
file mkdir $out_dir $rpt_dir

set_thread_count [env_or SYNTH_THREADS 4]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so the cells come first and the
# macros, whose views are in ns, come last.
foreach lib $::env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib [env_or SYNTH_BLOCK_LIBS ""] {
    read_liberty $lib
}
foreach lib [env_or SYNTH_MACRO_LIBS ""] {
    read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach include [env_or SYNTH_INCLUDE_DIRS ""] {
    lappend rtl_options -include $include
}
foreach parameter [env_or SYNTH_PARAMETERS ""] {
    lappend rtl_options -parameter $parameter
}
foreach module [env_or SYNTH_BLACKBOXES ""] {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# Registers keep their names and polarity so that the RTL register check and
# the equivalence check can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir [env_or SYNTH_SDC_DIR /opt/signoff] $::env(SYNTH_SDC)

# Clock gates whose enable is tied high are otherwise removed as buffers.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort [env_or SYNTH_EFFORT medium] -stages $out_dir/stages

report_results                > $rpt_dir/results.txt
report_estimate -path_count 4 > $rpt_dir/estimate.txt
report_cell_usage -flat       > $rpt_dir/cell_usage.txt
report_memories               > $rpt_dir/memories.txt
report_self_check             > $rpt_dir/self_check.txt

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# Cell counts by threshold flavor, from the flat usage report
set counts [dict create L 0 R 0 SL 0 macro 0]
set total 0
set area 0.0
set usage [open $rpt_dir/cell_usage.txt]
while {[gets $usage line] >= 0} {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count cell_area cell]
            || $cell eq "cells"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $cell -> flavor]} {
        dict incr counts $flavor $count
        set area [expr {$area + $cell_area}]
    } else {
        dict incr counts macro $count
    }
    incr total $count
}
close $usage

set cells [expr {$total - [dict get $counts macro]}]
set summary [open $rpt_dir/summary.txt w]
puts $summary [format "%-24s %s" top $top]
puts $summary [format "%-24s %s" parameters [env_or SYNTH_PARAMETERS default]]
puts $summary [format "%-24s %d" cells $cells]
puts $summary [format "%-24s %d" macros [dict get $counts macro]]
puts $summary [format "%-24s %.1f" cell_area_um2 $area]
foreach flavor {L R SL} {
    set share [expr {$cells > 0 ? 100.0 * [dict get $counts $flavor] / $cells : 0}]
    puts $summary [format "%-24s %d (%.1f%%)" cells_$flavor [dict get $counts $flavor] $share]
}
close $summary
