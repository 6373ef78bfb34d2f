# ============================================================================
# pnr_post_sdc.tcl  placement tool timing aim after the constraints
# ============================================================================

# Timing, repair and reports read the tables and the extracted or estimated
# wires as they are, as the sign-off's timer does. The tool's default aim,
# which adds its own factors for coupling, slew marks and stacked inputs,
# read the routed partition of run C12 100 ps worse in setup at SS and up
# to 30 ps worse in hold at FF than the sign-off, so that its repairs padded
# and sized paths that the sign-off passes. Without it the same layout read
# within 6 ps of the sign-off in setup and 0.1 ps in hold.
set_signoff_aim -off
