# ============================================================================
# lock_readers.tcl  readers of the PLL lock flag in the top netlist
# ============================================================================

set failures 0

proc result {ok text} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}]  $text"
    if {!$ok} {
        incr failures
    }
}

proc verdict {} {
    global failures
    puts "lock readers: $failures failures"
    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Lock synchronizer first stages
set first_stages {
    clk      *u_clocking?u_lock_sync?stage_0*
    clk_ring *u_top_ring?u_lock_sync?stage_0*
}

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------

foreach variable {TECH_LEF CELL_LEFS MACRO_LEFS CORNER_LIBS NETLIST} {
    if {![info exists ::env($variable)] || [llength $::env($variable)] == 0} {
        result 0 "$variable names no file"
        continue
    }
    foreach file $::env($variable) {
        if {![file readable $file]} {
            result 0 "$variable: cannot read $file"
        }
    }
}
if {$failures} {
    verdict
}

set failed [catch {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(CORNER_LIBS) {
        read_liberty $lib
    }
} message]
if {$failed} {
    result 0 "views read: $message"
    verdict
}

set failed [catch {
    read_verilog $::env(NETLIST)
    link_design pvf_top
} message]
result [expr {!$failed}] "netlist $::env(NETLIST) read and linked[expr {$failed ? ": $message" : ""}]"
if {$failed} {
    verdict
}

set lock_net [get_nets -quiet -of_objects [get_pins -quiet u_pll/lock]]
result [expr {[llength $lock_net] == 1}] "u_pll/lock drives a net"
if {[llength $lock_net] != 1} {
    verdict
}

# ----------------------------------------------------------------------------
# Walk from lock
# ----------------------------------------------------------------------------

# Hold repair puts buffers and delay cells on the net, so the walk passes
# every buffer. The synchronizer's reset is synchronous, and synthesis builds
# it as a two-input AND ahead of the first stage because the kit's flops have
# no synchronous reset. One such gate is passed on each branch, and what it
# drives is judged like any other reader.
proc is_and2 {lib_cell} {
    set inputs  [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == input"]
    set outputs [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"]
    if {[llength $inputs] != 2 || [llength $outputs] != 1} {
        return 0
    }
    set function [string map {( "" ) "" " " ""} [[lindex $outputs 0] function]]
    lassign [lmap pin $inputs {get_name $pin}] a b
    expr {$function eq "$a*$b" || $function eq "$b*$a"}
}

set buffers 0
set gates   {}
set sinks   {}
set visited [dict create]

# Each branch is a net, the input pin of the cell that drives it and the
# buffers and gates passed to reach it. A cell that drives no load is a
# reader itself.
set branches [list [list $lock_net {} 0 0]]
while {[llength $branches]} {
    set branches [lassign $branches branch]
    lassign $branch net from passed gated
    if {[dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1

    set ports [get_ports -quiet -of_objects $net]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] + [llength $loads] == 0 && $from ne ""} {
        lappend sinks [list $from "drives no load" $passed]
    }
    foreach port $ports {
        lappend sinks [list $port port $passed]
    }
    foreach pin $loads {
        set cell     [get_cells -of_objects $pin]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        set output   [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set next     [get_nets -quiet -of_objects $output]
        set type     [expr {[llength $lib_cell] ? [get_name $lib_cell] : "no Liberty cell"}]

        if {[llength $lib_cell] && [llength $next] == 1 && [get_property $lib_cell is_buffer]} {
            incr buffers
            lappend branches [list $next $pin [expr {$passed + 1}] $gated]
        } elseif {[llength $lib_cell] && [llength $next] == 1 && !$gated && [is_and2 $lib_cell]} {
            lappend gates [get_full_name $cell]
            lappend branches [list $next $pin $passed 1]
        } else {
            lappend sinks [list $pin $type $passed]
        }
    }
}

foreach sink $sinks {
    lassign $sink object type passed
    puts "NOTE  reader [get_full_name $object] ($type) after $passed buffers"
}
puts "NOTE  reset gates passed: [expr {[llength $gates] ? [join $gates {, }] : "none"}]"

# ----------------------------------------------------------------------------
# Readers against the first stages
# ----------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}

set expected {}
foreach {domain pattern} $first_stages {
    set found {}
    foreach sink $sinks {
        set object [lindex $sink 0]
        if {[lindex $sink 1] eq "port"} {
            continue
        }
        set cell [get_full_name [get_cells -of_objects $object]]
        if {[string match $pattern $cell] && [get_property $object lib_pin_name] eq "D"
            && [dict exists $registers $cell]} {
            lappend found [get_full_name $object]
        }
    }
    lappend expected {*}$found
    result [expr {[llength $found] == 1}] \
        "$domain synchronizer's first stage reads lock at its D pin ([expr {[llength $found] ? [join $found {, }] : "not reached"}])"
}

set others {}
foreach sink $sinks {
    set name [get_full_name [lindex $sink 0]]
    if {$name ni $expected} {
        lappend others "$name ([lindex $sink 1])"
    }
}
result [expr {[llength $others] == 0}] \
    "no other reader of lock ([llength $others] found[expr {[llength $others] ? ": [join [lrange $others 0 4] {, }]" : ""}])"
result [expr {[llength $sinks] == 2}] \
    "lock reaches exactly 2 readers through $buffers buffers and [llength $gates] reset gates ([llength $sinks] found)"

verdict
