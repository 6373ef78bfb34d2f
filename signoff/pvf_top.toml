# ============================================================================
# pvf_top.toml  top-level sign-off configuration
# ============================================================================

include = "signoff/pvf_top.limits.toml"
design  = "designs/pvf_top.json"

# The partition's views; an early run may point this at trial views.
[vars]
sector_views = "build/pvf_sector/views"

[files]
synth = "build/synth/pvf_top/pvf_top.v"
def   = "build/pvf_top/4_place.def"
gds   = "build/pvf_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pvf_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pvf_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the limits
# ----------------------------------------------------------------------------

# scan outputs outside shift, against the mean arrival of clk_ring
[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.0]

# In shift the functional ports keep their budgets, against the mean arrival
# of clk_scan.
[[timing.port]]
name     = "trk_*"
modes    = ["shift"]
input_ns = [0.0, 0.370]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 0.460]

[[timing.port]]
name      = "ring_*"
modes     = ["shift"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# inside every partition
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# clock multiplier, a black box with no GDS
[[macro]]
name  = "pvf_pll"
lef   = "views/pvf_pll/pvf_pll.lef"
lib   = { slow = "views/pvf_pll/pvf_pll_ss.lib", typical = "views/pvf_pll/pvf_pll_tt.lib", fast = "views/pvf_pll/pvf_pll_ff.lib" }
model = ["views/pvf_pll/pvf_pll_model.v"]

# hardened partition, placed eight times
[[macro]]
name = "pvf_sector"
lef  = "$sector_views/pvf_sector.lef"
gds  = "build/pvf_sector/final.gds"
lib  = { slow = "$sector_views/pvf_sector_ss.lib", typical = "$sector_views/pvf_sector_tt.lib", fast = "$sector_views/pvf_sector_ff.lib" }

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan ports of the top and of every partition are declared in the RTL and the layout flow stitches the chains to them"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# reset ports, synchronized in every domain that they reach
[[crossing]]
scheme = "reset"
from   = ["rst_n", "rst_ring_n"]
reason = "asynchronous reset ports, each taken by a two-stage reset synchronizer in its own domain and, for rst_n, also in the ring domain"

# single bits, Gray counts and the lock flag
[[crossing]]
scheme = "synchroniser"
from   = ["u_pll.lock", "u_clocking.core_rst", "u_top_ring.ring_epoch", "u_vertex_find.kern_epoch", "u_score_merge.done_epoch", "u_track_router.spill_count", "u_track_router.drop_count"]
reason = "the PLL lock flag, the core reset and the epochs are single bits, and the spill and drop counts are Gray coded, so each bit changes alone"

# kernel and thresholds into the core shadow bank
[[crossing]]
scheme = "qualified"
from   = ["u_top_ring.kern_update"]
to     = ["u_vertex_find.kern_bank"]
reason = "the update register is stable whenever the kernel bank loads, because the load follows the synchronized ring epoch or the core reset"

# PLL settings, sampled inside the PLL on clk_ref
[[crossing]]
scheme = "static"
from   = ["u_top_ring.pll_settings"]
to     = ["u_pll.pll_div", "u_pll.pll_bw"]
reason = "the settings register loads only while the core reset is held, before lock is awaited, so the PLL never samples it changing"
