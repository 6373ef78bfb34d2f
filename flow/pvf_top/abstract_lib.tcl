# ============================================================================
# abstract_lib.tcl  pvf_top timing view for one corner
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl
source $::env(FLOW_COMMON)/hooks.tcl

set corner $::env(VIEW_CORNER)
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
read_db $::env(STAGE_DIR)/$stage.odb

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(STAGE_DIR)/$stage.spef

set ::clock_tree_built 1
read_constraints $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]

set view_file $::env(VIEW_DIR)/pvf_top_$corner.lib
write_timing_model -library_name pvf_top_$corner -cell_name pvf_top $view_file

# ----------------------------------------------------------------------------
# View readers
# ----------------------------------------------------------------------------

# Bit pins and their directions, as {name direction}
proc view_pins {file} {
    set pins {}
    set name ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            continue
        }
        if {$name ne "" && [regexp {^\s*direction : (\w+)} $line -> direction]} {
            dict set pins $name $direction
            set name ""
        }
    }
    close $channel
    return $pins
}

# The first table value of each arc, keyed by {pin related type side table}.
# The group with an sdf_cond holds the early times.
proc view_arcs {file} {
    set arcs {}
    set pin ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
            set side late
            continue
        }
        regexp {related_pin : "([^"]+)"} $line -> related
        regexp {timing_type : (\w+)} $line -> type
        if {[regexp {sdf_cond} $line]} {
            set side early
        }
        if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
            gets $channel values
            regexp {values\("([-0-9.eE+]+)} $values -> first
            dict set arcs [list $pin $related $type $side $table] $first
        }
    }
    close $channel
    return $arcs
}

# Glob patterns would read the brackets of bus bits, so keys are matched
# field by field.
proc arc_keys {arcs pin args} {
    set keys {}
    foreach key [dict keys $arcs] {
        if {[lindex $key 0] ne $pin} {
            continue
        }
        set match 1
        foreach {field value} $args {
            if {[lindex $key $field] ne $value} {
                set match 0
            }
        }
        if {$match} {
            lappend keys $key
        }
    }
    return $keys
}

proc arc_types {arcs pin} {
    lsort -unique [lmap key [arc_keys $arcs $pin] {lindex $key 2}]
}

# ----------------------------------------------------------------------------
# Ports against RTL and LEF
# ----------------------------------------------------------------------------

set failures {}
set view_pins [view_pins $view_file]
set view_arcs [view_arcs $view_file]

set channel [open $::env(VIEW_RTL)]
set rtl [read $channel]
close $channel
regexp {module\s+pvf_top\s*\((.*?)\);} $rtl -> header
set rtl_pins {}
foreach line [split $header \n] {
    if {![regexp {^\s*(input|output|inout)\s+wire\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)} $line \
            -> direction high low name]} {
        continue
    }
    if {$high eq ""} {
        dict set rtl_pins $name $direction
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
            dict set rtl_pins $name\[$bit\] $direction
        }
    }
}

set channel [open $::env(VIEW_LEF)]
set lef [read $channel]
close $channel
set lef_pins {}
foreach {-> name body} [regexp -all -inline {\n  PIN (\S+)\n(.*?)\n  END \1} $lef] {
    if {[regexp {USE (POWER|GROUND)} $body]} {
        continue
    }
    regexp {DIRECTION (\w+)} $body -> direction
    dict set lef_pins $name [string tolower $direction]
}

foreach {source pins} [list LEF $lef_pins Liberty $view_pins] {
    dict for {name direction} $rtl_pins {
        if {![dict exists $pins $name]} {
            lappend failures "$name: in the RTL, not in the $source view"
        } elseif {[dict get $pins $name] ne $direction} {
            lappend failures "$name: $direction in the RTL, [dict get $pins $name] in the $source view"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $rtl_pins $name]} {
            lappend failures "$name: in the $source view, not in the RTL"
        }
    }
}

# ----------------------------------------------------------------------------
# Arcs against the timed paths
# ----------------------------------------------------------------------------

# An input whose budget reaches a register needs a setup arc, and a hold arc
# unless hold is cut. Inputs that reach nothing, such as the track bits that
# the design does not read, have no arcs.
set timed_inputs 0
set open_inputs {}
foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
        continue
    }
    set types [arc_types $view_arcs $name]
    set setup [llength [find_timing_paths -from $port -path_delay max]]
    set hold  [llength [find_timing_paths -from $port -path_delay min]]
    if {$setup || $hold} {
        incr timed_inputs
    } else {
        lappend open_inputs $name
    }
    if {$setup && "setup_rising" ni $types && "setup_falling" ni $types} {
        lappend failures "$name: timed for setup, no setup arc"
    }
    if {$hold && "hold_rising" ni $types && "hold_falling" ni $types} {
        lappend failures "$name: timed for hold, no hold arc"
    }
}

set timed_outputs 0
foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set types [arc_types $view_arcs $name]
    if {![llength $types]} {
        lappend failures "$name: output without an arc"
    } else {
        incr timed_outputs
    }
}

puts [format "view %s: %d inputs with arcs, %d outputs with arcs, %d inputs untimed" \
    $corner $timed_inputs $timed_outputs [llength $open_inputs]]
puts "untimed inputs: [lsort -dictionary $open_inputs]"

# ----------------------------------------------------------------------------
# Against the slow view
# ----------------------------------------------------------------------------

# Every delay from a clock to an output must come out below the slow view's.
# A view that took the slow delays from a second corner loaded in the same
# session would not.
if {[info exists ::env(VIEW_SLOW)]} {
    set slow_arcs [view_arcs $::env(VIEW_SLOW)]
    set compared 0
    dict for {key value} $view_arcs {
        lassign $key pin related type side table
        if {$type ni {rising_edge falling_edge combinational} || ![string match cell_* $table]} {
            continue
        }
        if {![dict exists $slow_arcs $key]} {
            lappend failures "$pin: arc $type $side from $related missing in the slow view"
            continue
        }
        set slow [dict get $slow_arcs $key]
        incr compared
        if {$value >= $slow} {
            lappend failures "$pin: $side $table $value ps from $related, not below $slow ps in the slow view"
        }
    }
    puts "view $corner: $compared output arcs compared with the slow view"
    foreach pin {res_valid res_vertex res_data[0] ring_out scan_out[0] clk_fwd_east clk_fwd_west} {
        foreach side {early late} {
            set type [expr {[string match clk_fwd* $pin] ? "combinational" : "rising_edge"}]
            foreach key [arc_keys $view_arcs $pin 2 $type 3 $side 4 cell_rise] {
                puts [format "  %-14s %-5s %-8s from %-8s %8.2f ps, slow %8.2f ps" $pin $side \
                    rise [lindex $key 1] [dict get $view_arcs $key] [dict get $slow_arcs $key]]
            }
        }
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    file rename -force $view_file $view_file.failed
    error "view $corner: [llength $failures] check failures"
}
puts "view $corner: ports and arcs checked"
