# ============================================================================
# pvf_sector.limits.toml  sector partition sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64  = 2.0
macro_mw.fakeregfile_128x64 = 2.0

# main clock, 1.082 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9242
uncertainty_ns = [0.008, 0.028]

# configuration ring, 50 MHz
[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz
[[timing.clock]]
name           = "clk_scan"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# partition outline at RTL freeze, 96.120 x 74.520 um from 52% utilization
[[goal]]
figure = "die_area_um2"
max    = 7163.0
