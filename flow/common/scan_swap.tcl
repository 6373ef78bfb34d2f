# ============================================================================
# scan_swap.tcl  replace plain flops by scan flops
# ============================================================================

# DFFHQNx<n> becomes SDFHx<n> of the same flavor. Both drive the inverse of
# D on QN, so the function is unchanged while scan_en is low. SI is left open
# until the chains are stitched after the first placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name"
    }

    # The scan twin has more pins, so the instance is made again under its own
    # name rather than swapped in place.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {
    [$inst getMaster] getName
}] {^DFF}]]
if {$left > 0} {
    error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"

global_connect
