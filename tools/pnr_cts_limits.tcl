# ============================================================================
# pnr_cts_limits.tcl  tree builder skew and slew limits
# ============================================================================

# The tree builder spends skew on timing unless -max_skew bounds it, and aims
# its leaves at -max_slew.
lappend ::cts_options -max_skew $::env(SECTOR_CTS_MAX_SKEW) -max_slew $::env(SECTOR_CTS_MAX_SLEW)
