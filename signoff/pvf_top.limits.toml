# ============================================================================
# pvf_top.limits.toml  top-level sign-off limits
# ============================================================================

kind  = "block"
kit   = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.pvf_pll = 3.0

# main clock from the PLL, 1.082 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.9242
uncertainty_ns = [0.008, 0.028]

# bunch clock reference, 40.079 MHz
[[timing.clock]]
name           = "clk_ref"
modes          = ["func"]
period_ns      = 24.951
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

# track input, link receiver adjacent
[[timing.port]]
name     = "trk_*"
modes    = ["func"]
input_ns = [0.0, 0.370]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0

# vertex and score output, next stage farther east
[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.460]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# configuration ring, timed at the pins
[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
against   = "pin"

# scan data, timed at the pins
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 3.0]
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 4.0
against  = "pin"

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
against   = "pin"

# clocks, resets and test controls
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained clocks per event at full load
[[goal]]
figure = "bench_event_cycles"
max    = 487

# last track to vertex word at the east pins
[[goal]]
figure = "bench_vertex_latency_cycles"
max    = 100

# last track to last score at the east pins
[[goal]]
figure = "bench_result_latency_cycles"
max    = 370

# die outline at RTL freeze, 424.494 x 219.240 um
[[goal]]
figure = "die_area_um2"
max    = 93067.0
