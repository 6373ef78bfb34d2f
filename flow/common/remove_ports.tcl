# ============================================================================
# remove_ports.tcl  netlist copy without the named output ports
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
read_db $::env(SOURCE_DB)

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
    foreach pattern $::env(REMOVE_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
            incr removed
            break
        }
    }
}
puts "removed $removed ports"
write_verilog $::env(NETLIST_COPY)
