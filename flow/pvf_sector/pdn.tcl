# ============================================================================
# pdn.tcl  pvf_sector rails, straps and supply pins
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M6 straps become the supply pins, which the top's M7 straps land on in both
# orientations of the partition.
set pitch $::env(SECTOR_STRAP_PITCH)
define_pdn_grid -name sector -voltage_domains CORE -pins M6

# M5 strap pairs (VDD, VSS) at the largest pitch up to SECTOR_STRAP_PITCH
# that puts a pair at each end of the channel between the histogram
# memories, just outside their halos. At the plain 5.4 um pitch the pairs
# fell inside both halos and were cut, which left the rows in the channel
# ends, where the memory clock buffers stand, on M1 and M2 rail stubs of up
# to 5 um: the worst 0.86% of the partition's static drop (run C12).
set m5_width   0.120
set m5_spacing 0.072
set clearance  0.100
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set halo_um $::env(SECTOR_MACRO_HALO)
set channel_left  [expr {[[$hist_west getBBox] xMax] / double($dbu) + $halo_um}]
set channel_right [expr {[[$hist_east getBBox] xMin] / double($dbu) - $halo_um}]
# Centre of the first VDD strap, and the span to the centre of the last.
set first_centre [expr {$channel_left + $clearance + $m5_width / 2}]
set last_centre  [expr {$channel_right - $clearance - $m5_width * 1.5 - $m5_spacing}]
set span [expr {$last_centre - $first_centre}]
set intervals [expr {int(ceil($span / $pitch))}]
set m5_pitch [expr {floor($span / $intervals / 0.002) * 0.002}]
set m5_offset [expr {fmod($first_centre - $core_x, $m5_pitch)}]
set m5_offset [expr {round($m5_offset / 0.002) * 0.002}]
puts [format "core M5 straps: pitch %.3f um, offset %.3f um, channel %.3f to %.3f um" \
    $m5_pitch $m5_offset $channel_left $channel_right]

add_pdn_stripe -grid sector -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid sector -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid sector -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
    -offset $m5_offset
add_pdn_stripe -grid sector -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.513

add_pdn_connect -grid sector -layers {M1 M2}
add_pdn_connect -grid sector -layers {M2 M5}
add_pdn_connect -grid sector -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# The register files have their supply on M4 bars. The core straps cross
# each memory only once a rail, which left 1.2% of static drop at the
# histogram memories against the partition's 1%, so each memory gets M5
# straps of its own at a fifth of the core pitch.
set halo $::env(SECTOR_MACRO_HALO)
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_.*} \
    -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.120 -spacing 0.072 \
    -pitch $::env(SECTOR_MEMORY_STRAP_PITCH) -offset 0.300
add_pdn_connect -grid memories -layers {M2 M5}
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
