# ============================================================================
# pvf_sector_metal_eco.toml  sector metal-only change sign-off configuration
# ============================================================================

include = "signoff/pvf_sector.limits.toml"
design  = "designs/pvf_sector.json"

# The start is the release database unless make passes another
# (-D start=FILE).
[vars]
start = "build/pvf_sector/8_final.def"
round = "build/eco/pvf_sector"

# A round that changes the function names the netlist of its own patched RTL
# here.
[files]
synth = "build/synth/pvf_sector/pvf_sector.v"
def   = "$round/8_final.def"
gds   = "$round/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# Cells, fill and their places stay as in the start, and so do the pins and
# outline that the top is built on. Wires and vias may change anywhere.
[frozen]
start  = "$start"
keep   = ["base_layers", "pins", "outline"]
reason = "a metal-only change joins spare cells by wires and vias alone"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/pvf_sector_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pvf_sector_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# spine inputs on clk
[[timing.port]]
name     = ["trk_*", "hist_start", "vtx_*", "rst_n"]
input_ns = [0.060, 0.550]

# spine outputs on clk
[[timing.port]]
name      = ["hist_ready", "hist_valid", "hist_data", "score_*"]
output_ns = [0.0, 0.500]

# configuration ring, timed at the pins
[[timing.port]]
name      = ["ring_*", "rst_ring_n"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
against   = "pin"

# scan data, timed at the pins, the outputs in every mode
[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [0.0, 3.0]
against  = "pin"

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 3.0]
against   = "pin"

# every port, clocks and test controls included
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench shifts the ring at 4 ns unless told, and sign-off prices it at
# the specified 20 ns.
[power]
workload = "test=workload +ring_ns=20"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# the clock multiplier of the top, which the partition's testbench runs in
[[macro]]
name  = "pvf_pll"
lef   = "views/pvf_pll/pvf_pll.lef"
lib   = { slow = "views/pvf_pll/pvf_pll_ss.lib", typical = "views/pvf_pll/pvf_pll_tt.lib", fast = "views/pvf_pll/pvf_pll_ff.lib" }
model = ["views/pvf_pll/pvf_pll_model.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan ports are declared in the RTL and the layout flow stitches the chains to them"

# lockup latches where a chain passes from one clock tree to the other
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "the scan stitch puts a lockup latch where a chain passes between the clk and clk_ring trees, so that shift keeps its hold margin"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# status and update toggle, one synchronizer each
[[crossing]]
scheme = "synchroniser"
from   = ["u_weight_engine.epoch", "u_assoc_engine.epoch", "u_ingress.guard_gray", "u_ring.update_toggle"]
reason = "loaded epochs and the update toggle are single bits, and the guard count is Gray coded, so each bit changes alone"

# update register into the core shadow banks
[[crossing]]
scheme = "qualified"
from   = ["u_ring.update_bits"]
to     = ["u_ring.wgt_coef", "u_ring.asc_coef"]
reason = "the update register is stable whenever a bank loads, because the load enable follows the local synchronizer of the update toggle or the core reset"

# chain ends at the scan outputs, which the functional mode times on clk_ring
[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out"]
reason = "a scan output carries the last flop of its chain, which the stitch picks by place, and is used only in shift, when clk_scan drives both clock ports; outside shift the scan enable deselects every input that it reaches"
