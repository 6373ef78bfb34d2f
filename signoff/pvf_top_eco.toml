# ============================================================================
# pvf_top_eco.toml  top-level functional ECO sign-off configuration
# ============================================================================

include  = "signoff/pvf_top.limits.toml"
design   = "designs/pvf_top_eco.json"
patience = 2

# The round's folders of the patched partition and of the top, the
# partition's views and its own run, which make passes on (-D).
[vars]
round        = "build/eco/pvf_sector"
top_round    = "build/eco/pvf_top"
sector_views = "build/eco/pvf_sector/handoff"
sector_run   = "build/signoff/pvf_sector.eco"

# The top's netlist and layout are release 1.3's, the layout read on the
# patched partition's abstract and written again as the round's DEF. Its
# stream holds the patched partition.
[files]
synth = "build/synth/pvf_top/pvf_top.v"
def   = "$top_round/final.def"
gds   = "$top_round/final.gds"

# ----------------------------------------------------------------------------
# Frozen base layers
# ----------------------------------------------------------------------------

# The partitions keep their pins and outline, so the top keeps its cells,
# fill, pins and outline as released.
[frozen]
start  = "build/pvf_top/final.def"
keep   = ["base_layers", "pins", "outline"]
reason = "the change is made in metal inside the partition, and the top is built on its unchanged abstract"

# No cell of the top is removed, moved or resized.
[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each supply bump feeds its M9 pad at three points along each of its three
# fingers (10 um pads, columns 22 um and rows 30 um apart). The lists are
# copied from the bump record that the floorplan writes
# (build/pvf_top/power_sources.toml), and make signoff-top stops while the
# two differ.
[power]
workload = "test=workload +ring_ns=20"
sources.VDD = [
    ["M9", 21.256, 13.467], ["M9", 21.256, 16.800], ["M9", 21.256, 20.133], ["M9", 25.256, 13.467], ["M9", 25.256, 16.800], ["M9", 25.256, 20.133], ["M9", 29.256, 13.467], ["M9", 29.256, 16.800], ["M9", 29.256, 20.133],
    ["M9", 65.256, 13.467], ["M9", 65.256, 16.800], ["M9", 65.256, 20.133], ["M9", 69.256, 13.467], ["M9", 69.256, 16.800], ["M9", 69.256, 20.133], ["M9", 73.256, 13.467], ["M9", 73.256, 16.800], ["M9", 73.256, 20.133],
    ["M9", 109.256, 13.467], ["M9", 109.256, 16.800], ["M9", 109.256, 20.133], ["M9", 113.256, 13.467], ["M9", 113.256, 16.800], ["M9", 113.256, 20.133], ["M9", 117.256, 13.467], ["M9", 117.256, 16.800], ["M9", 117.256, 20.133],
    ["M9", 153.256, 13.467], ["M9", 153.256, 16.800], ["M9", 153.256, 20.133], ["M9", 157.256, 13.467], ["M9", 157.256, 16.800], ["M9", 157.256, 20.133], ["M9", 161.256, 13.467], ["M9", 161.256, 16.800], ["M9", 161.256, 20.133],
    ["M9", 197.256, 13.467], ["M9", 197.256, 16.800], ["M9", 197.256, 20.133], ["M9", 201.256, 13.467], ["M9", 201.256, 16.800], ["M9", 201.256, 20.133], ["M9", 205.256, 13.467], ["M9", 205.256, 16.800], ["M9", 205.256, 20.133],
    ["M9", 241.256, 13.467], ["M9", 241.256, 16.800], ["M9", 241.256, 20.133], ["M9", 245.256, 13.467], ["M9", 245.256, 16.800], ["M9", 245.256, 20.133], ["M9", 249.256, 13.467], ["M9", 249.256, 16.800], ["M9", 249.256, 20.133],
    ["M9", 285.256, 13.467], ["M9", 285.256, 16.800], ["M9", 285.256, 20.133], ["M9", 289.256, 13.467], ["M9", 289.256, 16.800], ["M9", 289.256, 20.133], ["M9", 293.256, 13.467], ["M9", 293.256, 16.800], ["M9", 293.256, 20.133],
    ["M9", 329.256, 13.467], ["M9", 329.256, 16.800], ["M9", 329.256, 20.133], ["M9", 333.256, 13.467], ["M9", 333.256, 16.800], ["M9", 333.256, 20.133], ["M9", 337.256, 13.467], ["M9", 337.256, 16.800], ["M9", 337.256, 20.133],
    ["M9", 373.256, 13.467], ["M9", 373.256, 16.800], ["M9", 373.256, 20.133], ["M9", 377.256, 13.467], ["M9", 377.256, 16.800], ["M9", 377.256, 20.133], ["M9", 381.256, 13.467], ["M9", 381.256, 16.800], ["M9", 381.256, 20.133],
    ["M9", 21.256, 43.467], ["M9", 21.256, 46.800], ["M9", 21.256, 50.133], ["M9", 25.256, 43.467], ["M9", 25.256, 46.800], ["M9", 25.256, 50.133], ["M9", 29.256, 43.467], ["M9", 29.256, 46.800], ["M9", 29.256, 50.133],
    ["M9", 65.256, 43.467], ["M9", 65.256, 46.800], ["M9", 65.256, 50.133], ["M9", 69.256, 43.467], ["M9", 69.256, 46.800], ["M9", 69.256, 50.133], ["M9", 73.256, 43.467], ["M9", 73.256, 46.800], ["M9", 73.256, 50.133],
    ["M9", 109.256, 43.467], ["M9", 109.256, 46.800], ["M9", 109.256, 50.133], ["M9", 113.256, 43.467], ["M9", 113.256, 46.800], ["M9", 113.256, 50.133], ["M9", 117.256, 43.467], ["M9", 117.256, 46.800], ["M9", 117.256, 50.133],
    ["M9", 153.256, 43.467], ["M9", 153.256, 46.800], ["M9", 153.256, 50.133], ["M9", 157.256, 43.467], ["M9", 157.256, 46.800], ["M9", 157.256, 50.133], ["M9", 161.256, 43.467], ["M9", 161.256, 46.800], ["M9", 161.256, 50.133],
    ["M9", 197.256, 43.467], ["M9", 197.256, 46.800], ["M9", 197.256, 50.133], ["M9", 201.256, 43.467], ["M9", 201.256, 46.800], ["M9", 201.256, 50.133], ["M9", 205.256, 43.467], ["M9", 205.256, 46.800], ["M9", 205.256, 50.133],
    ["M9", 241.256, 43.467], ["M9", 241.256, 46.800], ["M9", 241.256, 50.133], ["M9", 245.256, 43.467], ["M9", 245.256, 46.800], ["M9", 245.256, 50.133], ["M9", 249.256, 43.467], ["M9", 249.256, 46.800], ["M9", 249.256, 50.133],
    ["M9", 285.256, 43.467], ["M9", 285.256, 46.800], ["M9", 285.256, 50.133], ["M9", 289.256, 43.467], ["M9", 289.256, 46.800], ["M9", 289.256, 50.133], ["M9", 293.256, 43.467], ["M9", 293.256, 46.800], ["M9", 293.256, 50.133],
    ["M9", 329.256, 43.467], ["M9", 329.256, 46.800], ["M9", 329.256, 50.133], ["M9", 333.256, 43.467], ["M9", 333.256, 46.800], ["M9", 333.256, 50.133], ["M9", 337.256, 43.467], ["M9", 337.256, 46.800], ["M9", 337.256, 50.133],
    ["M9", 373.256, 43.467], ["M9", 373.256, 46.800], ["M9", 373.256, 50.133], ["M9", 377.256, 43.467], ["M9", 377.256, 46.800], ["M9", 377.256, 50.133], ["M9", 381.256, 43.467], ["M9", 381.256, 46.800], ["M9", 381.256, 50.133],
    ["M9", 21.256, 73.467], ["M9", 21.256, 76.800], ["M9", 21.256, 80.133], ["M9", 25.256, 73.467], ["M9", 25.256, 76.800], ["M9", 25.256, 80.133], ["M9", 29.256, 73.467], ["M9", 29.256, 76.800], ["M9", 29.256, 80.133],
    ["M9", 65.256, 73.467], ["M9", 65.256, 76.800], ["M9", 65.256, 80.133], ["M9", 69.256, 73.467], ["M9", 69.256, 76.800], ["M9", 69.256, 80.133], ["M9", 73.256, 73.467], ["M9", 73.256, 76.800], ["M9", 73.256, 80.133],
    ["M9", 109.256, 73.467], ["M9", 109.256, 76.800], ["M9", 109.256, 80.133], ["M9", 113.256, 73.467], ["M9", 113.256, 76.800], ["M9", 113.256, 80.133], ["M9", 117.256, 73.467], ["M9", 117.256, 76.800], ["M9", 117.256, 80.133],
    ["M9", 153.256, 73.467], ["M9", 153.256, 76.800], ["M9", 153.256, 80.133], ["M9", 157.256, 73.467], ["M9", 157.256, 76.800], ["M9", 157.256, 80.133], ["M9", 161.256, 73.467], ["M9", 161.256, 76.800], ["M9", 161.256, 80.133],
    ["M9", 197.256, 73.467], ["M9", 197.256, 76.800], ["M9", 197.256, 80.133], ["M9", 201.256, 73.467], ["M9", 201.256, 76.800], ["M9", 201.256, 80.133], ["M9", 205.256, 73.467], ["M9", 205.256, 76.800], ["M9", 205.256, 80.133],
    ["M9", 241.256, 73.467], ["M9", 241.256, 76.800], ["M9", 241.256, 80.133], ["M9", 245.256, 73.467], ["M9", 245.256, 76.800], ["M9", 245.256, 80.133], ["M9", 249.256, 73.467], ["M9", 249.256, 76.800], ["M9", 249.256, 80.133],
    ["M9", 285.256, 73.467], ["M9", 285.256, 76.800], ["M9", 285.256, 80.133], ["M9", 289.256, 73.467], ["M9", 289.256, 76.800], ["M9", 289.256, 80.133], ["M9", 293.256, 73.467], ["M9", 293.256, 76.800], ["M9", 293.256, 80.133],
    ["M9", 329.256, 73.467], ["M9", 329.256, 76.800], ["M9", 329.256, 80.133], ["M9", 333.256, 73.467], ["M9", 333.256, 76.800], ["M9", 333.256, 80.133], ["M9", 337.256, 73.467], ["M9", 337.256, 76.800], ["M9", 337.256, 80.133],
    ["M9", 373.256, 73.467], ["M9", 373.256, 76.800], ["M9", 373.256, 80.133], ["M9", 377.256, 73.467], ["M9", 377.256, 76.800], ["M9", 377.256, 80.133], ["M9", 381.256, 73.467], ["M9", 381.256, 76.800], ["M9", 381.256, 80.133],
    ["M9", 21.256, 103.467], ["M9", 21.256, 106.800], ["M9", 21.256, 110.133], ["M9", 25.256, 103.467], ["M9", 25.256, 106.800], ["M9", 25.256, 110.133], ["M9", 29.256, 103.467], ["M9", 29.256, 106.800], ["M9", 29.256, 110.133],
    ["M9", 65.256, 103.467], ["M9", 65.256, 106.800], ["M9", 65.256, 110.133], ["M9", 69.256, 103.467], ["M9", 69.256, 106.800], ["M9", 69.256, 110.133], ["M9", 73.256, 103.467], ["M9", 73.256, 106.800], ["M9", 73.256, 110.133],
    ["M9", 109.256, 103.467], ["M9", 109.256, 106.800], ["M9", 109.256, 110.133], ["M9", 113.256, 103.467], ["M9", 113.256, 106.800], ["M9", 113.256, 110.133], ["M9", 117.256, 103.467], ["M9", 117.256, 106.800], ["M9", 117.256, 110.133],
    ["M9", 153.256, 103.467], ["M9", 153.256, 106.800], ["M9", 153.256, 110.133], ["M9", 157.256, 103.467], ["M9", 157.256, 106.800], ["M9", 157.256, 110.133], ["M9", 161.256, 103.467], ["M9", 161.256, 106.800], ["M9", 161.256, 110.133],
    ["M9", 241.256, 103.467], ["M9", 241.256, 106.800], ["M9", 241.256, 110.133], ["M9", 245.256, 103.467], ["M9", 245.256, 106.800], ["M9", 245.256, 110.133], ["M9", 249.256, 103.467], ["M9", 249.256, 106.800], ["M9", 249.256, 110.133],
    ["M9", 285.256, 103.467], ["M9", 285.256, 106.800], ["M9", 285.256, 110.133], ["M9", 289.256, 103.467], ["M9", 289.256, 106.800], ["M9", 289.256, 110.133], ["M9", 293.256, 103.467], ["M9", 293.256, 106.800], ["M9", 293.256, 110.133],
    ["M9", 329.256, 103.467], ["M9", 329.256, 106.800], ["M9", 329.256, 110.133], ["M9", 333.256, 103.467], ["M9", 333.256, 106.800], ["M9", 333.256, 110.133], ["M9", 337.256, 103.467], ["M9", 337.256, 106.800], ["M9", 337.256, 110.133],
    ["M9", 373.256, 103.467], ["M9", 373.256, 106.800], ["M9", 373.256, 110.133], ["M9", 377.256, 103.467], ["M9", 377.256, 106.800], ["M9", 377.256, 110.133], ["M9", 381.256, 103.467], ["M9", 381.256, 106.800], ["M9", 381.256, 110.133],
    ["M9", 21.256, 133.467], ["M9", 21.256, 136.800], ["M9", 21.256, 140.133], ["M9", 25.256, 133.467], ["M9", 25.256, 136.800], ["M9", 25.256, 140.133], ["M9", 29.256, 133.467], ["M9", 29.256, 136.800], ["M9", 29.256, 140.133],
    ["M9", 65.256, 133.467], ["M9", 65.256, 136.800], ["M9", 65.256, 140.133], ["M9", 69.256, 133.467], ["M9", 69.256, 136.800], ["M9", 69.256, 140.133], ["M9", 73.256, 133.467], ["M9", 73.256, 136.800], ["M9", 73.256, 140.133],
    ["M9", 109.256, 133.467], ["M9", 109.256, 136.800], ["M9", 109.256, 140.133], ["M9", 113.256, 133.467], ["M9", 113.256, 136.800], ["M9", 113.256, 140.133], ["M9", 117.256, 133.467], ["M9", 117.256, 136.800], ["M9", 117.256, 140.133],
    ["M9", 153.256, 133.467], ["M9", 153.256, 136.800], ["M9", 153.256, 140.133], ["M9", 157.256, 133.467], ["M9", 157.256, 136.800], ["M9", 157.256, 140.133], ["M9", 161.256, 133.467], ["M9", 161.256, 136.800], ["M9", 161.256, 140.133],
    ["M9", 197.256, 133.467], ["M9", 197.256, 136.800], ["M9", 197.256, 140.133], ["M9", 201.256, 133.467], ["M9", 201.256, 136.800], ["M9", 201.256, 140.133], ["M9", 205.256, 133.467], ["M9", 205.256, 136.800], ["M9", 205.256, 140.133],
    ["M9", 241.256, 133.467], ["M9", 241.256, 136.800], ["M9", 241.256, 140.133], ["M9", 245.256, 133.467], ["M9", 245.256, 136.800], ["M9", 245.256, 140.133], ["M9", 249.256, 133.467], ["M9", 249.256, 136.800], ["M9", 249.256, 140.133],
    ["M9", 285.256, 133.467], ["M9", 285.256, 136.800], ["M9", 285.256, 140.133], ["M9", 289.256, 133.467], ["M9", 289.256, 136.800], ["M9", 289.256, 140.133], ["M9", 293.256, 133.467], ["M9", 293.256, 136.800], ["M9", 293.256, 140.133],
    ["M9", 329.256, 133.467], ["M9", 329.256, 136.800], ["M9", 329.256, 140.133], ["M9", 333.256, 133.467], ["M9", 333.256, 136.800], ["M9", 333.256, 140.133], ["M9", 337.256, 133.467], ["M9", 337.256, 136.800], ["M9", 337.256, 140.133],
    ["M9", 373.256, 133.467], ["M9", 373.256, 136.800], ["M9", 373.256, 140.133], ["M9", 377.256, 133.467], ["M9", 377.256, 136.800], ["M9", 377.256, 140.133], ["M9", 381.256, 133.467], ["M9", 381.256, 136.800], ["M9", 381.256, 140.133],
    ["M9", 21.256, 163.467], ["M9", 21.256, 166.800], ["M9", 21.256, 170.133], ["M9", 25.256, 163.467], ["M9", 25.256, 166.800], ["M9", 25.256, 170.133], ["M9", 29.256, 163.467], ["M9", 29.256, 166.800], ["M9", 29.256, 170.133],
    ["M9", 65.256, 163.467], ["M9", 65.256, 166.800], ["M9", 65.256, 170.133], ["M9", 69.256, 163.467], ["M9", 69.256, 166.800], ["M9", 69.256, 170.133], ["M9", 73.256, 163.467], ["M9", 73.256, 166.800], ["M9", 73.256, 170.133],
    ["M9", 109.256, 163.467], ["M9", 109.256, 166.800], ["M9", 109.256, 170.133], ["M9", 113.256, 163.467], ["M9", 113.256, 166.800], ["M9", 113.256, 170.133], ["M9", 117.256, 163.467], ["M9", 117.256, 166.800], ["M9", 117.256, 170.133],
    ["M9", 153.256, 163.467], ["M9", 153.256, 166.800], ["M9", 153.256, 170.133], ["M9", 157.256, 163.467], ["M9", 157.256, 166.800], ["M9", 157.256, 170.133], ["M9", 161.256, 163.467], ["M9", 161.256, 166.800], ["M9", 161.256, 170.133],
    ["M9", 197.256, 163.467], ["M9", 197.256, 166.800], ["M9", 197.256, 170.133], ["M9", 201.256, 163.467], ["M9", 201.256, 166.800], ["M9", 201.256, 170.133], ["M9", 205.256, 163.467], ["M9", 205.256, 166.800], ["M9", 205.256, 170.133],
    ["M9", 241.256, 163.467], ["M9", 241.256, 166.800], ["M9", 241.256, 170.133], ["M9", 245.256, 163.467], ["M9", 245.256, 166.800], ["M9", 245.256, 170.133], ["M9", 249.256, 163.467], ["M9", 249.256, 166.800], ["M9", 249.256, 170.133],
    ["M9", 285.256, 163.467], ["M9", 285.256, 166.800], ["M9", 285.256, 170.133], ["M9", 289.256, 163.467], ["M9", 289.256, 166.800], ["M9", 289.256, 170.133], ["M9", 293.256, 163.467], ["M9", 293.256, 166.800], ["M9", 293.256, 170.133],
    ["M9", 329.256, 163.467], ["M9", 329.256, 166.800], ["M9", 329.256, 170.133], ["M9", 333.256, 163.467], ["M9", 333.256, 166.800], ["M9", 333.256, 170.133], ["M9", 337.256, 163.467], ["M9", 337.256, 166.800], ["M9", 337.256, 170.133],
    ["M9", 373.256, 163.467], ["M9", 373.256, 166.800], ["M9", 373.256, 170.133], ["M9", 377.256, 163.467], ["M9", 377.256, 166.800], ["M9", 377.256, 170.133], ["M9", 381.256, 163.467], ["M9", 381.256, 166.800], ["M9", 381.256, 170.133],
    ["M9", 21.256, 193.467], ["M9", 21.256, 196.800], ["M9", 21.256, 200.133], ["M9", 25.256, 193.467], ["M9", 25.256, 196.800], ["M9", 25.256, 200.133], ["M9", 29.256, 193.467], ["M9", 29.256, 196.800], ["M9", 29.256, 200.133],
    ["M9", 65.256, 193.467], ["M9", 65.256, 196.800], ["M9", 65.256, 200.133], ["M9", 69.256, 193.467], ["M9", 69.256, 196.800], ["M9", 69.256, 200.133], ["M9", 73.256, 193.467], ["M9", 73.256, 196.800], ["M9", 73.256, 200.133],
    ["M9", 109.256, 193.467], ["M9", 109.256, 196.800], ["M9", 109.256, 200.133], ["M9", 113.256, 193.467], ["M9", 113.256, 196.800], ["M9", 113.256, 200.133], ["M9", 117.256, 193.467], ["M9", 117.256, 196.800], ["M9", 117.256, 200.133],
    ["M9", 153.256, 193.467], ["M9", 153.256, 196.800], ["M9", 153.256, 200.133], ["M9", 157.256, 193.467], ["M9", 157.256, 196.800], ["M9", 157.256, 200.133], ["M9", 161.256, 193.467], ["M9", 161.256, 196.800], ["M9", 161.256, 200.133],
    ["M9", 197.256, 193.467], ["M9", 197.256, 196.800], ["M9", 197.256, 200.133], ["M9", 201.256, 193.467], ["M9", 201.256, 196.800], ["M9", 201.256, 200.133], ["M9", 205.256, 193.467], ["M9", 205.256, 196.800], ["M9", 205.256, 200.133],
    ["M9", 241.256, 193.467], ["M9", 241.256, 196.800], ["M9", 241.256, 200.133], ["M9", 245.256, 193.467], ["M9", 245.256, 196.800], ["M9", 245.256, 200.133], ["M9", 249.256, 193.467], ["M9", 249.256, 196.800], ["M9", 249.256, 200.133],
    ["M9", 285.256, 193.467], ["M9", 285.256, 196.800], ["M9", 285.256, 200.133], ["M9", 289.256, 193.467], ["M9", 289.256, 196.800], ["M9", 289.256, 200.133], ["M9", 293.256, 193.467], ["M9", 293.256, 196.800], ["M9", 293.256, 200.133],
    ["M9", 329.256, 193.467], ["M9", 329.256, 196.800], ["M9", 329.256, 200.133], ["M9", 333.256, 193.467], ["M9", 333.256, 196.800], ["M9", 333.256, 200.133], ["M9", 337.256, 193.467], ["M9", 337.256, 196.800], ["M9", 337.256, 200.133],
    ["M9", 373.256, 193.467], ["M9", 373.256, 196.800], ["M9", 373.256, 200.133], ["M9", 377.256, 193.467], ["M9", 377.256, 196.800], ["M9", 377.256, 200.133], ["M9", 381.256, 193.467], ["M9", 381.256, 196.800], ["M9", 381.256, 200.133]
]
sources.VSS = [
    ["M9", 43.256, 13.467], ["M9", 43.256, 16.800], ["M9", 43.256, 20.133], ["M9", 47.256, 13.467], ["M9", 47.256, 16.800], ["M9", 47.256, 20.133], ["M9", 51.256, 13.467], ["M9", 51.256, 16.800], ["M9", 51.256, 20.133],
    ["M9", 87.256, 13.467], ["M9", 87.256, 16.800], ["M9", 87.256, 20.133], ["M9", 91.256, 13.467], ["M9", 91.256, 16.800], ["M9", 91.256, 20.133], ["M9", 95.256, 13.467], ["M9", 95.256, 16.800], ["M9", 95.256, 20.133],
    ["M9", 131.256, 13.467], ["M9", 131.256, 16.800], ["M9", 131.256, 20.133], ["M9", 135.256, 13.467], ["M9", 135.256, 16.800], ["M9", 135.256, 20.133], ["M9", 139.256, 13.467], ["M9", 139.256, 16.800], ["M9", 139.256, 20.133],
    ["M9", 175.256, 13.467], ["M9", 175.256, 16.800], ["M9", 175.256, 20.133], ["M9", 179.256, 13.467], ["M9", 179.256, 16.800], ["M9", 179.256, 20.133], ["M9", 183.256, 13.467], ["M9", 183.256, 16.800], ["M9", 183.256, 20.133],
    ["M9", 219.256, 13.467], ["M9", 219.256, 16.800], ["M9", 219.256, 20.133], ["M9", 223.256, 13.467], ["M9", 223.256, 16.800], ["M9", 223.256, 20.133], ["M9", 227.256, 13.467], ["M9", 227.256, 16.800], ["M9", 227.256, 20.133],
    ["M9", 263.256, 13.467], ["M9", 263.256, 16.800], ["M9", 263.256, 20.133], ["M9", 267.256, 13.467], ["M9", 267.256, 16.800], ["M9", 267.256, 20.133], ["M9", 271.256, 13.467], ["M9", 271.256, 16.800], ["M9", 271.256, 20.133],
    ["M9", 307.256, 13.467], ["M9", 307.256, 16.800], ["M9", 307.256, 20.133], ["M9", 311.256, 13.467], ["M9", 311.256, 16.800], ["M9", 311.256, 20.133], ["M9", 315.256, 13.467], ["M9", 315.256, 16.800], ["M9", 315.256, 20.133],
    ["M9", 351.256, 13.467], ["M9", 351.256, 16.800], ["M9", 351.256, 20.133], ["M9", 355.256, 13.467], ["M9", 355.256, 16.800], ["M9", 355.256, 20.133], ["M9", 359.256, 13.467], ["M9", 359.256, 16.800], ["M9", 359.256, 20.133],
    ["M9", 395.256, 13.467], ["M9", 395.256, 16.800], ["M9", 395.256, 20.133], ["M9", 399.256, 13.467], ["M9", 399.256, 16.800], ["M9", 399.256, 20.133], ["M9", 403.256, 13.467], ["M9", 403.256, 16.800], ["M9", 403.256, 20.133],
    ["M9", 43.256, 43.467], ["M9", 43.256, 46.800], ["M9", 43.256, 50.133], ["M9", 47.256, 43.467], ["M9", 47.256, 46.800], ["M9", 47.256, 50.133], ["M9", 51.256, 43.467], ["M9", 51.256, 46.800], ["M9", 51.256, 50.133],
    ["M9", 87.256, 43.467], ["M9", 87.256, 46.800], ["M9", 87.256, 50.133], ["M9", 91.256, 43.467], ["M9", 91.256, 46.800], ["M9", 91.256, 50.133], ["M9", 95.256, 43.467], ["M9", 95.256, 46.800], ["M9", 95.256, 50.133],
    ["M9", 131.256, 43.467], ["M9", 131.256, 46.800], ["M9", 131.256, 50.133], ["M9", 135.256, 43.467], ["M9", 135.256, 46.800], ["M9", 135.256, 50.133], ["M9", 139.256, 43.467], ["M9", 139.256, 46.800], ["M9", 139.256, 50.133],
    ["M9", 175.256, 43.467], ["M9", 175.256, 46.800], ["M9", 175.256, 50.133], ["M9", 179.256, 43.467], ["M9", 179.256, 46.800], ["M9", 179.256, 50.133], ["M9", 183.256, 43.467], ["M9", 183.256, 46.800], ["M9", 183.256, 50.133],
    ["M9", 219.256, 43.467], ["M9", 219.256, 46.800], ["M9", 219.256, 50.133], ["M9", 223.256, 43.467], ["M9", 223.256, 46.800], ["M9", 223.256, 50.133], ["M9", 227.256, 43.467], ["M9", 227.256, 46.800], ["M9", 227.256, 50.133],
    ["M9", 263.256, 43.467], ["M9", 263.256, 46.800], ["M9", 263.256, 50.133], ["M9", 267.256, 43.467], ["M9", 267.256, 46.800], ["M9", 267.256, 50.133], ["M9", 271.256, 43.467], ["M9", 271.256, 46.800], ["M9", 271.256, 50.133],
    ["M9", 307.256, 43.467], ["M9", 307.256, 46.800], ["M9", 307.256, 50.133], ["M9", 311.256, 43.467], ["M9", 311.256, 46.800], ["M9", 311.256, 50.133], ["M9", 315.256, 43.467], ["M9", 315.256, 46.800], ["M9", 315.256, 50.133],
    ["M9", 351.256, 43.467], ["M9", 351.256, 46.800], ["M9", 351.256, 50.133], ["M9", 355.256, 43.467], ["M9", 355.256, 46.800], ["M9", 355.256, 50.133], ["M9", 359.256, 43.467], ["M9", 359.256, 46.800], ["M9", 359.256, 50.133],
    ["M9", 395.256, 43.467], ["M9", 395.256, 46.800], ["M9", 395.256, 50.133], ["M9", 399.256, 43.467], ["M9", 399.256, 46.800], ["M9", 399.256, 50.133], ["M9", 403.256, 43.467], ["M9", 403.256, 46.800], ["M9", 403.256, 50.133],
    ["M9", 43.256, 73.467], ["M9", 43.256, 76.800], ["M9", 43.256, 80.133], ["M9", 47.256, 73.467], ["M9", 47.256, 76.800], ["M9", 47.256, 80.133], ["M9", 51.256, 73.467], ["M9", 51.256, 76.800], ["M9", 51.256, 80.133],
    ["M9", 87.256, 73.467], ["M9", 87.256, 76.800], ["M9", 87.256, 80.133], ["M9", 91.256, 73.467], ["M9", 91.256, 76.800], ["M9", 91.256, 80.133], ["M9", 95.256, 73.467], ["M9", 95.256, 76.800], ["M9", 95.256, 80.133],
    ["M9", 131.256, 73.467], ["M9", 131.256, 76.800], ["M9", 131.256, 80.133], ["M9", 135.256, 73.467], ["M9", 135.256, 76.800], ["M9", 135.256, 80.133], ["M9", 139.256, 73.467], ["M9", 139.256, 76.800], ["M9", 139.256, 80.133],
    ["M9", 175.256, 73.467], ["M9", 175.256, 76.800], ["M9", 175.256, 80.133], ["M9", 179.256, 73.467], ["M9", 179.256, 76.800], ["M9", 179.256, 80.133], ["M9", 183.256, 73.467], ["M9", 183.256, 76.800], ["M9", 183.256, 80.133],
    ["M9", 219.256, 73.467], ["M9", 219.256, 76.800], ["M9", 219.256, 80.133], ["M9", 223.256, 73.467], ["M9", 223.256, 76.800], ["M9", 223.256, 80.133], ["M9", 227.256, 73.467], ["M9", 227.256, 76.800], ["M9", 227.256, 80.133],
    ["M9", 263.256, 73.467], ["M9", 263.256, 76.800], ["M9", 263.256, 80.133], ["M9", 267.256, 73.467], ["M9", 267.256, 76.800], ["M9", 267.256, 80.133], ["M9", 271.256, 73.467], ["M9", 271.256, 76.800], ["M9", 271.256, 80.133],
    ["M9", 307.256, 73.467], ["M9", 307.256, 76.800], ["M9", 307.256, 80.133], ["M9", 311.256, 73.467], ["M9", 311.256, 76.800], ["M9", 311.256, 80.133], ["M9", 315.256, 73.467], ["M9", 315.256, 76.800], ["M9", 315.256, 80.133],
    ["M9", 351.256, 73.467], ["M9", 351.256, 76.800], ["M9", 351.256, 80.133], ["M9", 355.256, 73.467], ["M9", 355.256, 76.800], ["M9", 355.256, 80.133], ["M9", 359.256, 73.467], ["M9", 359.256, 76.800], ["M9", 359.256, 80.133],
    ["M9", 395.256, 73.467], ["M9", 395.256, 76.800], ["M9", 395.256, 80.133], ["M9", 399.256, 73.467], ["M9", 399.256, 76.800], ["M9", 399.256, 80.133], ["M9", 403.256, 73.467], ["M9", 403.256, 76.800], ["M9", 403.256, 80.133],
    ["M9", 43.256, 103.467], ["M9", 43.256, 106.800], ["M9", 43.256, 110.133], ["M9", 47.256, 103.467], ["M9", 47.256, 106.800], ["M9", 47.256, 110.133], ["M9", 51.256, 103.467], ["M9", 51.256, 106.800], ["M9", 51.256, 110.133],
    ["M9", 87.256, 103.467], ["M9", 87.256, 106.800], ["M9", 87.256, 110.133], ["M9", 91.256, 103.467], ["M9", 91.256, 106.800], ["M9", 91.256, 110.133], ["M9", 95.256, 103.467], ["M9", 95.256, 106.800], ["M9", 95.256, 110.133],
    ["M9", 131.256, 103.467], ["M9", 131.256, 106.800], ["M9", 131.256, 110.133], ["M9", 135.256, 103.467], ["M9", 135.256, 106.800], ["M9", 135.256, 110.133], ["M9", 139.256, 103.467], ["M9", 139.256, 106.800], ["M9", 139.256, 110.133],
    ["M9", 263.256, 103.467], ["M9", 263.256, 106.800], ["M9", 263.256, 110.133], ["M9", 267.256, 103.467], ["M9", 267.256, 106.800], ["M9", 267.256, 110.133], ["M9", 271.256, 103.467], ["M9", 271.256, 106.800], ["M9", 271.256, 110.133],
    ["M9", 307.256, 103.467], ["M9", 307.256, 106.800], ["M9", 307.256, 110.133], ["M9", 311.256, 103.467], ["M9", 311.256, 106.800], ["M9", 311.256, 110.133], ["M9", 315.256, 103.467], ["M9", 315.256, 106.800], ["M9", 315.256, 110.133],
    ["M9", 351.256, 103.467], ["M9", 351.256, 106.800], ["M9", 351.256, 110.133], ["M9", 355.256, 103.467], ["M9", 355.256, 106.800], ["M9", 355.256, 110.133], ["M9", 359.256, 103.467], ["M9", 359.256, 106.800], ["M9", 359.256, 110.133],
    ["M9", 395.256, 103.467], ["M9", 395.256, 106.800], ["M9", 395.256, 110.133], ["M9", 399.256, 103.467], ["M9", 399.256, 106.800], ["M9", 399.256, 110.133], ["M9", 403.256, 103.467], ["M9", 403.256, 106.800], ["M9", 403.256, 110.133],
    ["M9", 43.256, 133.467], ["M9", 43.256, 136.800], ["M9", 43.256, 140.133], ["M9", 47.256, 133.467], ["M9", 47.256, 136.800], ["M9", 47.256, 140.133], ["M9", 51.256, 133.467], ["M9", 51.256, 136.800], ["M9", 51.256, 140.133],
    ["M9", 87.256, 133.467], ["M9", 87.256, 136.800], ["M9", 87.256, 140.133], ["M9", 91.256, 133.467], ["M9", 91.256, 136.800], ["M9", 91.256, 140.133], ["M9", 95.256, 133.467], ["M9", 95.256, 136.800], ["M9", 95.256, 140.133],
    ["M9", 131.256, 133.467], ["M9", 131.256, 136.800], ["M9", 131.256, 140.133], ["M9", 135.256, 133.467], ["M9", 135.256, 136.800], ["M9", 135.256, 140.133], ["M9", 139.256, 133.467], ["M9", 139.256, 136.800], ["M9", 139.256, 140.133],
    ["M9", 175.256, 133.467], ["M9", 175.256, 136.800], ["M9", 175.256, 140.133], ["M9", 179.256, 133.467], ["M9", 179.256, 136.800], ["M9", 179.256, 140.133], ["M9", 183.256, 133.467], ["M9", 183.256, 136.800], ["M9", 183.256, 140.133],
    ["M9", 219.256, 133.467], ["M9", 219.256, 136.800], ["M9", 219.256, 140.133], ["M9", 223.256, 133.467], ["M9", 223.256, 136.800], ["M9", 223.256, 140.133], ["M9", 227.256, 133.467], ["M9", 227.256, 136.800], ["M9", 227.256, 140.133],
    ["M9", 263.256, 133.467], ["M9", 263.256, 136.800], ["M9", 263.256, 140.133], ["M9", 267.256, 133.467], ["M9", 267.256, 136.800], ["M9", 267.256, 140.133], ["M9", 271.256, 133.467], ["M9", 271.256, 136.800], ["M9", 271.256, 140.133],
    ["M9", 307.256, 133.467], ["M9", 307.256, 136.800], ["M9", 307.256, 140.133], ["M9", 311.256, 133.467], ["M9", 311.256, 136.800], ["M9", 311.256, 140.133], ["M9", 315.256, 133.467], ["M9", 315.256, 136.800], ["M9", 315.256, 140.133],
    ["M9", 351.256, 133.467], ["M9", 351.256, 136.800], ["M9", 351.256, 140.133], ["M9", 355.256, 133.467], ["M9", 355.256, 136.800], ["M9", 355.256, 140.133], ["M9", 359.256, 133.467], ["M9", 359.256, 136.800], ["M9", 359.256, 140.133],
    ["M9", 395.256, 133.467], ["M9", 395.256, 136.800], ["M9", 395.256, 140.133], ["M9", 399.256, 133.467], ["M9", 399.256, 136.800], ["M9", 399.256, 140.133], ["M9", 403.256, 133.467], ["M9", 403.256, 136.800], ["M9", 403.256, 140.133],
    ["M9", 43.256, 163.467], ["M9", 43.256, 166.800], ["M9", 43.256, 170.133], ["M9", 47.256, 163.467], ["M9", 47.256, 166.800], ["M9", 47.256, 170.133], ["M9", 51.256, 163.467], ["M9", 51.256, 166.800], ["M9", 51.256, 170.133],
    ["M9", 87.256, 163.467], ["M9", 87.256, 166.800], ["M9", 87.256, 170.133], ["M9", 91.256, 163.467], ["M9", 91.256, 166.800], ["M9", 91.256, 170.133], ["M9", 95.256, 163.467], ["M9", 95.256, 166.800], ["M9", 95.256, 170.133],
    ["M9", 131.256, 163.467], ["M9", 131.256, 166.800], ["M9", 131.256, 170.133], ["M9", 135.256, 163.467], ["M9", 135.256, 166.800], ["M9", 135.256, 170.133], ["M9", 139.256, 163.467], ["M9", 139.256, 166.800], ["M9", 139.256, 170.133],
    ["M9", 175.256, 163.467], ["M9", 175.256, 166.800], ["M9", 175.256, 170.133], ["M9", 179.256, 163.467], ["M9", 179.256, 166.800], ["M9", 179.256, 170.133], ["M9", 183.256, 163.467], ["M9", 183.256, 166.800], ["M9", 183.256, 170.133],
    ["M9", 219.256, 163.467], ["M9", 219.256, 166.800], ["M9", 219.256, 170.133], ["M9", 223.256, 163.467], ["M9", 223.256, 166.800], ["M9", 223.256, 170.133], ["M9", 227.256, 163.467], ["M9", 227.256, 166.800], ["M9", 227.256, 170.133],
    ["M9", 263.256, 163.467], ["M9", 263.256, 166.800], ["M9", 263.256, 170.133], ["M9", 267.256, 163.467], ["M9", 267.256, 166.800], ["M9", 267.256, 170.133], ["M9", 271.256, 163.467], ["M9", 271.256, 166.800], ["M9", 271.256, 170.133],
    ["M9", 307.256, 163.467], ["M9", 307.256, 166.800], ["M9", 307.256, 170.133], ["M9", 311.256, 163.467], ["M9", 311.256, 166.800], ["M9", 311.256, 170.133], ["M9", 315.256, 163.467], ["M9", 315.256, 166.800], ["M9", 315.256, 170.133],
    ["M9", 351.256, 163.467], ["M9", 351.256, 166.800], ["M9", 351.256, 170.133], ["M9", 355.256, 163.467], ["M9", 355.256, 166.800], ["M9", 355.256, 170.133], ["M9", 359.256, 163.467], ["M9", 359.256, 166.800], ["M9", 359.256, 170.133],
    ["M9", 395.256, 163.467], ["M9", 395.256, 166.800], ["M9", 395.256, 170.133], ["M9", 399.256, 163.467], ["M9", 399.256, 166.800], ["M9", 399.256, 170.133], ["M9", 403.256, 163.467], ["M9", 403.256, 166.800], ["M9", 403.256, 170.133],
    ["M9", 43.256, 193.467], ["M9", 43.256, 196.800], ["M9", 43.256, 200.133], ["M9", 47.256, 193.467], ["M9", 47.256, 196.800], ["M9", 47.256, 200.133], ["M9", 51.256, 193.467], ["M9", 51.256, 196.800], ["M9", 51.256, 200.133],
    ["M9", 87.256, 193.467], ["M9", 87.256, 196.800], ["M9", 87.256, 200.133], ["M9", 91.256, 193.467], ["M9", 91.256, 196.800], ["M9", 91.256, 200.133], ["M9", 95.256, 193.467], ["M9", 95.256, 196.800], ["M9", 95.256, 200.133],
    ["M9", 131.256, 193.467], ["M9", 131.256, 196.800], ["M9", 131.256, 200.133], ["M9", 135.256, 193.467], ["M9", 135.256, 196.800], ["M9", 135.256, 200.133], ["M9", 139.256, 193.467], ["M9", 139.256, 196.800], ["M9", 139.256, 200.133],
    ["M9", 175.256, 193.467], ["M9", 175.256, 196.800], ["M9", 175.256, 200.133], ["M9", 179.256, 193.467], ["M9", 179.256, 196.800], ["M9", 179.256, 200.133], ["M9", 183.256, 193.467], ["M9", 183.256, 196.800], ["M9", 183.256, 200.133],
    ["M9", 219.256, 193.467], ["M9", 219.256, 196.800], ["M9", 219.256, 200.133], ["M9", 223.256, 193.467], ["M9", 223.256, 196.800], ["M9", 223.256, 200.133], ["M9", 227.256, 193.467], ["M9", 227.256, 196.800], ["M9", 227.256, 200.133],
    ["M9", 263.256, 193.467], ["M9", 263.256, 196.800], ["M9", 263.256, 200.133], ["M9", 267.256, 193.467], ["M9", 267.256, 196.800], ["M9", 267.256, 200.133], ["M9", 271.256, 193.467], ["M9", 271.256, 196.800], ["M9", 271.256, 200.133],
    ["M9", 307.256, 193.467], ["M9", 307.256, 196.800], ["M9", 307.256, 200.133], ["M9", 311.256, 193.467], ["M9", 311.256, 196.800], ["M9", 311.256, 200.133], ["M9", 315.256, 193.467], ["M9", 315.256, 196.800], ["M9", 315.256, 200.133],
    ["M9", 351.256, 193.467], ["M9", 351.256, 196.800], ["M9", 351.256, 200.133], ["M9", 355.256, 193.467], ["M9", 355.256, 196.800], ["M9", 355.256, 200.133], ["M9", 359.256, 193.467], ["M9", 359.256, 196.800], ["M9", 359.256, 200.133],
    ["M9", 395.256, 193.467], ["M9", 395.256, 196.800], ["M9", 395.256, 200.133], ["M9", 399.256, 193.467], ["M9", 399.256, 196.800], ["M9", 399.256, 200.133], ["M9", 403.256, 193.467], ["M9", 403.256, 196.800], ["M9", 403.256, 200.133]
]
sources.VDDA = [
    ["M9", 197.256, 103.467], ["M9", 197.256, 106.800], ["M9", 197.256, 110.133], ["M9", 201.256, 103.467], ["M9", 201.256, 106.800], ["M9", 201.256, 110.133], ["M9", 205.256, 103.467], ["M9", 205.256, 106.800], ["M9", 205.256, 110.133],
    ["M9", 219.256, 103.467], ["M9", 219.256, 106.800], ["M9", 219.256, 110.133], ["M9", 223.256, 103.467], ["M9", 223.256, 106.800], ["M9", 223.256, 110.133], ["M9", 227.256, 103.467], ["M9", 227.256, 106.800], ["M9", 227.256, 110.133]
]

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

# hardened partition after the metal-only change, placed eight times
[[macro]]
name   = "pvf_sector"
lef    = "$sector_views/pvf_sector.lef"
gds    = "$round/final.gds"
lib    = { slow = "$sector_views/pvf_sector_ss.lib", typical = "$sector_views/pvf_sector_tt.lib", fast = "$sector_views/pvf_sector_ff.lib" }
report = "$sector_run/report.json"

# ----------------------------------------------------------------------------
# Forwarded clocks
# ----------------------------------------------------------------------------

# The track and result budgets are timed against the forwarded copies of the
# main clock too, which therefore carry the main clock's own bars.
[[timing.clock]]
name           = "clk_fwd_*"
modes          = ["func"]
period_ns      = 0.9242
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "clk_fwd_*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches that the scan stitch puts where the spine chain crosses from the clk tree to the clk_ring tree"

# The track word's fields are listed in the interface document (section 1.2).
[[allow]]
what   = "unread_input"
names  = [
    "trk_data[12]", "trk_data[13]", "trk_data[14]", "trk_data[15]", "trk_data[16]", "trk_data[17]", "trk_data[18]", "trk_data[19]",
    "trk_data[20]", "trk_data[48]", "trk_data[49]", "trk_data[50]", "trk_data[51]", "trk_data[52]", "trk_data[53]", "trk_data[54]",
    "trk_data[55]", "trk_data[56]", "trk_data[57]", "trk_data[58]", "trk_data[59]", "trk_data[60]", "trk_data[61]", "trk_data[62]",
    "trk_data[63]", "trk_data[64]", "trk_data[65]", "trk_data[66]", "trk_data[67]", "trk_data[68]", "trk_data[69]", "trk_data[70]",
    "trk_data[71]", "trk_data[72]", "trk_data[73]", "trk_data[74]", "trk_data[75]", "trk_data[76]", "trk_data[77]", "trk_data[78]",
    "trk_data[79]", "trk_data[80]", "trk_data[81]", "trk_data[82]", "trk_data[83]", "trk_data[84]", "trk_data[85]", "trk_data[86]",
    "trk_data[87]", "trk_data[88]", "trk_data[89]", "trk_data[90]", "trk_data[91]", "trk_data[92]", "trk_data[93]", "trk_data[94]",
    "trk_data[95]",
]
reason = "the spine reads z0, the sector bits of phi and the three features of the track word, and the other bits are defined as not read"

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
