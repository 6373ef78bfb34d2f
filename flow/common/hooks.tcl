# ============================================================================
# hooks.tcl  stage helpers: tool hooks, saves, constraint reading
# ============================================================================

proc run_hook {name} {
    set variable FLOW_HOOK_[string toupper $name]
    if {[info exists ::env($variable)] && [file exists $::env($variable)]} {
        uplevel #0 [list source $::env($variable)]
    }
}

proc save_stage {name} {
    set stage_dir $::env(STAGE_DIR)
    write_db $stage_dir/$name.odb
    write_def $stage_dir/$name.def
}

# Warnings from reading the constraints are kept, because a constraint that
# matches nothing only warns.
set ::constraint_warnings {}
proc read_constraints {file} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $file} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    foreach line [split $text \n] {
        if {[string match -nocase *warning* $line]} {
            lappend ::constraint_warnings "[file tail $file]: $line"
        }
    }
}
