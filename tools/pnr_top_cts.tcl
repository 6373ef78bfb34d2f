# ============================================================================
# pnr_top_cts.tcl  pvf_top clock trees with a bound on skew
# ============================================================================

# Without the bound the builder spends skew on timing, and the port
# registers leave the sign-off's port skew.
clock_tree_synthesis -max_skew $::env(TOP_TREE_SKEW)
