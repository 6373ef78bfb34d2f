# ============================================================================
# pnr_post_sdc.tcl  placement tool timing aim after the constraints
# ============================================================================

# Timing, repair and reports foretell the sign-off reading, and virtual
# clocks follow the tree that is still to come.
set_signoff_aim
