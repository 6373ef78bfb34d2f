# ============================================================================
# read_corners.tcl  views for the slow and fast corners together
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# Setup is repaired at SS and hold at FF. The kit has one set of wire
# values, so both corners take the same RC.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

set_thread_count $::env(FLOW_THREADS)
