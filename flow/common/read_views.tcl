# ============================================================================
# read_views.tcl  technology, cell and macro views for one corner
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}

set_thread_count $::env(FLOW_THREADS)
