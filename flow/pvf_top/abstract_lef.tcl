# ============================================================================
# abstract_lef.tcl  pvf_top physical abstract for chip integration
# ============================================================================

source $::env(FLOW_COMMON)/read_views.tcl

set stage final
if {[info exists ::env(VIEW_STAGE)]} {
    set stage $::env(VIEW_STAGE)
}
read_db $::env(STAGE_DIR)/$stage.odb

set lef_file $::env(VIEW_DIR)/pvf_top.lef
write_abstract_lef -bloat_occupied_layers $lef_file

# ----------------------------------------------------------------------------
# Opening above clk_ref
# ----------------------------------------------------------------------------

# The chip's clk_ref bump lands through the opening that the grid leaves in
# M8 and M9 above the pin, but the abstract closes those layers over the whole
# die. Their blockage is written again as four boxes around the opening.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set openings {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict set openings [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set channel [open $lef_file]
set text [read $channel]
close $channel

lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {$value / double($dbu)}}] die_x0 die_y0 die_x1 die_y1
foreach layer {M8 M9} {
    if {![dict exists $openings $layer]} {
        error "no opening above clk_ref on $layer"
    }
    lassign [dict get $openings $layer] x0 y0 x1 y1
    set boxes ""
    foreach box [list [list $die_x0 $die_y0 $die_x1 $y0] [list $die_x0 $y1 $die_x1 $die_y1] \
            [list $die_x0 $y0 $x0 $y1] [list $x1 $y0 $die_x1 $y1]] {
        append boxes [format "     RECT  %g %g %g %g ;\n" {*}$box]
    }
    set whole [format "    LAYER %s ;\n     RECT  %g %g %g %g ;\n" $layer $die_x0 $die_y0 $die_x1 $die_y1]
    if {[string first $whole $text] < 0} {
        error "no blockage of $layer over the die in $lef_file"
    }
    set text [string map [list $whole "    LAYER $layer ;\n$boxes"] $text]
    puts [format "abstract: %s open over %g %g %g %g" $layer $x0 $y0 $x1 $y1]
}

set channel [open $lef_file w]
puts -nonewline $channel $text
close $channel
