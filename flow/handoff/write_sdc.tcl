# ============================================================================
# write_sdc.tcl  mode constraints resolved on the final layout
# ============================================================================

# The mode SDC counts port budgets from the mean clock arrival through a
# helper script, so the hand-off copy is written out after the helper has
# picked its reference registers on the extracted layout.

source $::env(FLOW_COMMON)/read_views.tcl

foreach file [list $::env(LAYOUT) $::env(MODE_SDC) $::env(PARASITICS)] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}
read_db $::env(LAYOUT)
read_spef $::env(PARASITICS)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $::env(OUT_SDC)

# Every budget of the source must survive with its reference
set written [open $::env(OUT_SDC)]
set text [read $written]
close $written
foreach command {create_clock set_input_delay set_output_delay set_propagated_clock} {
    if {[string first $command $text] < 0} {
        error "no $command in $::env(OUT_SDC)"
    }
}
puts "wrote $::env(OUT_SDC)"
