# ============================================================================
# pnr_post_sdc_hold.tcl  timing aim of the hold passes at FF
# ============================================================================

# As the default aim, with wires read without their neighbours' coupling,
# which the sign-off does not count either. With coupling the FF passes
# padded the top's ring port paths by about 70 ps more than the sign-off
# asks, and those paths then missed setup in shift.
set_signoff_aim -coupling 1
