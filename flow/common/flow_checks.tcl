# ============================================================================
# flow_checks.tcl  constraint, macro and supply checks after placement
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

foreach warning $::constraint_warnings {
    lappend failures "constraint: $warning"
}

sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -verbose
set setup_text [sta::redirect_string_end]

# A port that a generated clock is defined on, such as a forwarded clock,
# carries a clock, not data, and has no output delay of its own. It is the
# only unconstrained endpoint let through; the names that the warning lists
# are counted again without those ports.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_ports [get_full_name $source]
        }
    }
}
set section ""
set unconstrained {}
foreach line [split $setup_text \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
        set section unconstrained
        continue
    }
    if {[regexp {^Warning: (.*)$} $line -> text]} {
        set section ""
        lappend failures "check_setup: $text"
        continue
    }
    set name [string trim $line]
    if {$section eq "unconstrained" && $name ne "" && $name ni $clock_ports} {
        lappend unconstrained $name
    }
}
if {[llength $unconstrained] > 0} {
    lappend failures "check_setup: [llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0]"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [$other getId] > [$inst getId]} {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                    && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                incr open_supplies
                if {$open_supplies <= 10} {
                    lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
                }
            }
        }
    }
}
if {$open_supplies > 10} {
    lappend failures "[expr {$open_supplies - 10}] more supply pins are unconnected"
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        lappend failures "power grid $net_name: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set report [open $::env(STAGE_DIR)/reports/flow_checks.txt w]
foreach failure $failures {
    puts $report "FAIL $failure"
}
puts $report $setup_text
puts $report "flow checks: [llength $failures] failures, [llength $macros] macros"
close $report
puts "flow checks: [llength $failures] failures"
foreach failure $failures {
    puts "  $failure"
}
