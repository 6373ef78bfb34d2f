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

add_pdn_stripe -grid sector -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid sector -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid sector -layer M5 -width 0.120 -spacing 0.072 -pitch $pitch -offset 0.300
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
