# ============================================================================
# pvf_top.toml  top-level sign-off configuration
# ============================================================================

include  = "signoff/pvf_top.limits.toml"
design   = "designs/pvf_top.json"
patience = 2

# The partition's routed views; an early run may point this at trial views.
[vars]
sector_views = "build/pvf_sector/handoff"

[files]
synth = "build/synth/pvf_top/pvf_top.v"
def   = "build/pvf_top/final.def"
gds   = "build/pvf_top/final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each supply bump feeds its M9 pad at three points along each of its three
# fingers, as the bump record of the floorplan lists them (10 um pads on a
# 30 um pitch).
[power]
workload = "test=workload +ring_ns=20"
sources.VDD = [
    ["M9", 9.352, 14.547], ["M9", 9.352, 17.880], ["M9", 9.352, 21.213], ["M9", 13.352, 14.547], ["M9", 13.352, 17.880], ["M9", 13.352, 21.213], ["M9", 17.352, 14.547], ["M9", 17.352, 17.880], ["M9", 17.352, 21.213],
    ["M9", 69.352, 14.547], ["M9", 69.352, 17.880], ["M9", 69.352, 21.213], ["M9", 73.352, 14.547], ["M9", 73.352, 17.880], ["M9", 73.352, 21.213], ["M9", 77.352, 14.547], ["M9", 77.352, 17.880], ["M9", 77.352, 21.213],
    ["M9", 129.352, 14.547], ["M9", 129.352, 17.880], ["M9", 129.352, 21.213], ["M9", 133.352, 14.547], ["M9", 133.352, 17.880], ["M9", 133.352, 21.213], ["M9", 137.352, 14.547], ["M9", 137.352, 17.880], ["M9", 137.352, 21.213],
    ["M9", 189.352, 14.547], ["M9", 189.352, 17.880], ["M9", 189.352, 21.213], ["M9", 193.352, 14.547], ["M9", 193.352, 17.880], ["M9", 193.352, 21.213], ["M9", 197.352, 14.547], ["M9", 197.352, 17.880], ["M9", 197.352, 21.213],
    ["M9", 249.352, 14.547], ["M9", 249.352, 17.880], ["M9", 249.352, 21.213], ["M9", 253.352, 14.547], ["M9", 253.352, 17.880], ["M9", 253.352, 21.213], ["M9", 257.352, 14.547], ["M9", 257.352, 17.880], ["M9", 257.352, 21.213],
    ["M9", 309.352, 14.547], ["M9", 309.352, 17.880], ["M9", 309.352, 21.213], ["M9", 313.352, 14.547], ["M9", 313.352, 17.880], ["M9", 313.352, 21.213], ["M9", 317.352, 14.547], ["M9", 317.352, 17.880], ["M9", 317.352, 21.213],
    ["M9", 369.352, 14.547], ["M9", 369.352, 17.880], ["M9", 369.352, 21.213], ["M9", 373.352, 14.547], ["M9", 373.352, 17.880], ["M9", 373.352, 21.213], ["M9", 377.352, 14.547], ["M9", 377.352, 17.880], ["M9", 377.352, 21.213],
    ["M9", 9.352, 44.547], ["M9", 9.352, 47.880], ["M9", 9.352, 51.213], ["M9", 13.352, 44.547], ["M9", 13.352, 47.880], ["M9", 13.352, 51.213], ["M9", 17.352, 44.547], ["M9", 17.352, 47.880], ["M9", 17.352, 51.213],
    ["M9", 69.352, 44.547], ["M9", 69.352, 47.880], ["M9", 69.352, 51.213], ["M9", 73.352, 44.547], ["M9", 73.352, 47.880], ["M9", 73.352, 51.213], ["M9", 77.352, 44.547], ["M9", 77.352, 47.880], ["M9", 77.352, 51.213],
    ["M9", 129.352, 44.547], ["M9", 129.352, 47.880], ["M9", 129.352, 51.213], ["M9", 133.352, 44.547], ["M9", 133.352, 47.880], ["M9", 133.352, 51.213], ["M9", 137.352, 44.547], ["M9", 137.352, 47.880], ["M9", 137.352, 51.213],
    ["M9", 189.352, 44.547], ["M9", 189.352, 47.880], ["M9", 189.352, 51.213], ["M9", 193.352, 44.547], ["M9", 193.352, 47.880], ["M9", 193.352, 51.213], ["M9", 197.352, 44.547], ["M9", 197.352, 47.880], ["M9", 197.352, 51.213],
    ["M9", 249.352, 44.547], ["M9", 249.352, 47.880], ["M9", 249.352, 51.213], ["M9", 253.352, 44.547], ["M9", 253.352, 47.880], ["M9", 253.352, 51.213], ["M9", 257.352, 44.547], ["M9", 257.352, 47.880], ["M9", 257.352, 51.213],
    ["M9", 309.352, 44.547], ["M9", 309.352, 47.880], ["M9", 309.352, 51.213], ["M9", 313.352, 44.547], ["M9", 313.352, 47.880], ["M9", 313.352, 51.213], ["M9", 317.352, 44.547], ["M9", 317.352, 47.880], ["M9", 317.352, 51.213],
    ["M9", 369.352, 44.547], ["M9", 369.352, 47.880], ["M9", 369.352, 51.213], ["M9", 373.352, 44.547], ["M9", 373.352, 47.880], ["M9", 373.352, 51.213], ["M9", 377.352, 44.547], ["M9", 377.352, 47.880], ["M9", 377.352, 51.213],
    ["M9", 9.352, 74.547], ["M9", 9.352, 77.880], ["M9", 9.352, 81.213], ["M9", 13.352, 74.547], ["M9", 13.352, 77.880], ["M9", 13.352, 81.213], ["M9", 17.352, 74.547], ["M9", 17.352, 77.880], ["M9", 17.352, 81.213],
    ["M9", 69.352, 74.547], ["M9", 69.352, 77.880], ["M9", 69.352, 81.213], ["M9", 73.352, 74.547], ["M9", 73.352, 77.880], ["M9", 73.352, 81.213], ["M9", 77.352, 74.547], ["M9", 77.352, 77.880], ["M9", 77.352, 81.213],
    ["M9", 129.352, 74.547], ["M9", 129.352, 77.880], ["M9", 129.352, 81.213], ["M9", 133.352, 74.547], ["M9", 133.352, 77.880], ["M9", 133.352, 81.213], ["M9", 137.352, 74.547], ["M9", 137.352, 77.880], ["M9", 137.352, 81.213],
    ["M9", 189.352, 74.547], ["M9", 189.352, 77.880], ["M9", 189.352, 81.213], ["M9", 193.352, 74.547], ["M9", 193.352, 77.880], ["M9", 193.352, 81.213], ["M9", 197.352, 74.547], ["M9", 197.352, 77.880], ["M9", 197.352, 81.213],
    ["M9", 249.352, 74.547], ["M9", 249.352, 77.880], ["M9", 249.352, 81.213], ["M9", 253.352, 74.547], ["M9", 253.352, 77.880], ["M9", 253.352, 81.213], ["M9", 257.352, 74.547], ["M9", 257.352, 77.880], ["M9", 257.352, 81.213],
    ["M9", 309.352, 74.547], ["M9", 309.352, 77.880], ["M9", 309.352, 81.213], ["M9", 313.352, 74.547], ["M9", 313.352, 77.880], ["M9", 313.352, 81.213], ["M9", 317.352, 74.547], ["M9", 317.352, 77.880], ["M9", 317.352, 81.213],
    ["M9", 369.352, 74.547], ["M9", 369.352, 77.880], ["M9", 369.352, 81.213], ["M9", 373.352, 74.547], ["M9", 373.352, 77.880], ["M9", 373.352, 81.213], ["M9", 377.352, 74.547], ["M9", 377.352, 77.880], ["M9", 377.352, 81.213],
    ["M9", 9.352, 104.547], ["M9", 9.352, 107.880], ["M9", 9.352, 111.213], ["M9", 13.352, 104.547], ["M9", 13.352, 107.880], ["M9", 13.352, 111.213], ["M9", 17.352, 104.547], ["M9", 17.352, 107.880], ["M9", 17.352, 111.213],
    ["M9", 69.352, 104.547], ["M9", 69.352, 107.880], ["M9", 69.352, 111.213], ["M9", 73.352, 104.547], ["M9", 73.352, 107.880], ["M9", 73.352, 111.213], ["M9", 77.352, 104.547], ["M9", 77.352, 107.880], ["M9", 77.352, 111.213],
    ["M9", 129.352, 104.547], ["M9", 129.352, 107.880], ["M9", 129.352, 111.213], ["M9", 133.352, 104.547], ["M9", 133.352, 107.880], ["M9", 133.352, 111.213], ["M9", 137.352, 104.547], ["M9", 137.352, 107.880], ["M9", 137.352, 111.213],
    ["M9", 249.352, 104.547], ["M9", 249.352, 107.880], ["M9", 249.352, 111.213], ["M9", 253.352, 104.547], ["M9", 253.352, 107.880], ["M9", 253.352, 111.213], ["M9", 257.352, 104.547], ["M9", 257.352, 107.880], ["M9", 257.352, 111.213],
    ["M9", 309.352, 104.547], ["M9", 309.352, 107.880], ["M9", 309.352, 111.213], ["M9", 313.352, 104.547], ["M9", 313.352, 107.880], ["M9", 313.352, 111.213], ["M9", 317.352, 104.547], ["M9", 317.352, 107.880], ["M9", 317.352, 111.213],
    ["M9", 369.352, 104.547], ["M9", 369.352, 107.880], ["M9", 369.352, 111.213], ["M9", 373.352, 104.547], ["M9", 373.352, 107.880], ["M9", 373.352, 111.213], ["M9", 377.352, 104.547], ["M9", 377.352, 107.880], ["M9", 377.352, 111.213],
    ["M9", 9.352, 134.547], ["M9", 9.352, 137.880], ["M9", 9.352, 141.213], ["M9", 13.352, 134.547], ["M9", 13.352, 137.880], ["M9", 13.352, 141.213], ["M9", 17.352, 134.547], ["M9", 17.352, 137.880], ["M9", 17.352, 141.213],
    ["M9", 69.352, 134.547], ["M9", 69.352, 137.880], ["M9", 69.352, 141.213], ["M9", 73.352, 134.547], ["M9", 73.352, 137.880], ["M9", 73.352, 141.213], ["M9", 77.352, 134.547], ["M9", 77.352, 137.880], ["M9", 77.352, 141.213],
    ["M9", 129.352, 134.547], ["M9", 129.352, 137.880], ["M9", 129.352, 141.213], ["M9", 133.352, 134.547], ["M9", 133.352, 137.880], ["M9", 133.352, 141.213], ["M9", 137.352, 134.547], ["M9", 137.352, 137.880], ["M9", 137.352, 141.213],
    ["M9", 189.352, 134.547], ["M9", 189.352, 137.880], ["M9", 189.352, 141.213], ["M9", 193.352, 134.547], ["M9", 193.352, 137.880], ["M9", 193.352, 141.213], ["M9", 197.352, 134.547], ["M9", 197.352, 137.880], ["M9", 197.352, 141.213],
    ["M9", 249.352, 134.547], ["M9", 249.352, 137.880], ["M9", 249.352, 141.213], ["M9", 253.352, 134.547], ["M9", 253.352, 137.880], ["M9", 253.352, 141.213], ["M9", 257.352, 134.547], ["M9", 257.352, 137.880], ["M9", 257.352, 141.213],
    ["M9", 309.352, 134.547], ["M9", 309.352, 137.880], ["M9", 309.352, 141.213], ["M9", 313.352, 134.547], ["M9", 313.352, 137.880], ["M9", 313.352, 141.213], ["M9", 317.352, 134.547], ["M9", 317.352, 137.880], ["M9", 317.352, 141.213],
    ["M9", 369.352, 134.547], ["M9", 369.352, 137.880], ["M9", 369.352, 141.213], ["M9", 373.352, 134.547], ["M9", 373.352, 137.880], ["M9", 373.352, 141.213], ["M9", 377.352, 134.547], ["M9", 377.352, 137.880], ["M9", 377.352, 141.213],
    ["M9", 9.352, 164.547], ["M9", 9.352, 167.880], ["M9", 9.352, 171.213], ["M9", 13.352, 164.547], ["M9", 13.352, 167.880], ["M9", 13.352, 171.213], ["M9", 17.352, 164.547], ["M9", 17.352, 167.880], ["M9", 17.352, 171.213],
    ["M9", 69.352, 164.547], ["M9", 69.352, 167.880], ["M9", 69.352, 171.213], ["M9", 73.352, 164.547], ["M9", 73.352, 167.880], ["M9", 73.352, 171.213], ["M9", 77.352, 164.547], ["M9", 77.352, 167.880], ["M9", 77.352, 171.213],
    ["M9", 129.352, 164.547], ["M9", 129.352, 167.880], ["M9", 129.352, 171.213], ["M9", 133.352, 164.547], ["M9", 133.352, 167.880], ["M9", 133.352, 171.213], ["M9", 137.352, 164.547], ["M9", 137.352, 167.880], ["M9", 137.352, 171.213],
    ["M9", 189.352, 164.547], ["M9", 189.352, 167.880], ["M9", 189.352, 171.213], ["M9", 193.352, 164.547], ["M9", 193.352, 167.880], ["M9", 193.352, 171.213], ["M9", 197.352, 164.547], ["M9", 197.352, 167.880], ["M9", 197.352, 171.213],
    ["M9", 249.352, 164.547], ["M9", 249.352, 167.880], ["M9", 249.352, 171.213], ["M9", 253.352, 164.547], ["M9", 253.352, 167.880], ["M9", 253.352, 171.213], ["M9", 257.352, 164.547], ["M9", 257.352, 167.880], ["M9", 257.352, 171.213],
    ["M9", 309.352, 164.547], ["M9", 309.352, 167.880], ["M9", 309.352, 171.213], ["M9", 313.352, 164.547], ["M9", 313.352, 167.880], ["M9", 313.352, 171.213], ["M9", 317.352, 164.547], ["M9", 317.352, 167.880], ["M9", 317.352, 171.213],
    ["M9", 369.352, 164.547], ["M9", 369.352, 167.880], ["M9", 369.352, 171.213], ["M9", 373.352, 164.547], ["M9", 373.352, 167.880], ["M9", 373.352, 171.213], ["M9", 377.352, 164.547], ["M9", 377.352, 167.880], ["M9", 377.352, 171.213],
    ["M9", 9.352, 194.547], ["M9", 9.352, 197.880], ["M9", 9.352, 201.213], ["M9", 13.352, 194.547], ["M9", 13.352, 197.880], ["M9", 13.352, 201.213], ["M9", 17.352, 194.547], ["M9", 17.352, 197.880], ["M9", 17.352, 201.213],
    ["M9", 69.352, 194.547], ["M9", 69.352, 197.880], ["M9", 69.352, 201.213], ["M9", 73.352, 194.547], ["M9", 73.352, 197.880], ["M9", 73.352, 201.213], ["M9", 77.352, 194.547], ["M9", 77.352, 197.880], ["M9", 77.352, 201.213],
    ["M9", 129.352, 194.547], ["M9", 129.352, 197.880], ["M9", 129.352, 201.213], ["M9", 133.352, 194.547], ["M9", 133.352, 197.880], ["M9", 133.352, 201.213], ["M9", 137.352, 194.547], ["M9", 137.352, 197.880], ["M9", 137.352, 201.213],
    ["M9", 189.352, 194.547], ["M9", 189.352, 197.880], ["M9", 189.352, 201.213], ["M9", 193.352, 194.547], ["M9", 193.352, 197.880], ["M9", 193.352, 201.213], ["M9", 197.352, 194.547], ["M9", 197.352, 197.880], ["M9", 197.352, 201.213],
    ["M9", 249.352, 194.547], ["M9", 249.352, 197.880], ["M9", 249.352, 201.213], ["M9", 253.352, 194.547], ["M9", 253.352, 197.880], ["M9", 253.352, 201.213], ["M9", 257.352, 194.547], ["M9", 257.352, 197.880], ["M9", 257.352, 201.213],
    ["M9", 309.352, 194.547], ["M9", 309.352, 197.880], ["M9", 309.352, 201.213], ["M9", 313.352, 194.547], ["M9", 313.352, 197.880], ["M9", 313.352, 201.213], ["M9", 317.352, 194.547], ["M9", 317.352, 197.880], ["M9", 317.352, 201.213],
    ["M9", 369.352, 194.547], ["M9", 369.352, 197.880], ["M9", 369.352, 201.213], ["M9", 373.352, 194.547], ["M9", 373.352, 197.880], ["M9", 373.352, 201.213], ["M9", 377.352, 194.547], ["M9", 377.352, 197.880], ["M9", 377.352, 201.213],
]
sources.VSS = [
    ["M9", 39.352, 14.547], ["M9", 39.352, 17.880], ["M9", 39.352, 21.213], ["M9", 43.352, 14.547], ["M9", 43.352, 17.880], ["M9", 43.352, 21.213], ["M9", 47.352, 14.547], ["M9", 47.352, 17.880], ["M9", 47.352, 21.213],
    ["M9", 99.352, 14.547], ["M9", 99.352, 17.880], ["M9", 99.352, 21.213], ["M9", 103.352, 14.547], ["M9", 103.352, 17.880], ["M9", 103.352, 21.213], ["M9", 107.352, 14.547], ["M9", 107.352, 17.880], ["M9", 107.352, 21.213],
    ["M9", 159.352, 14.547], ["M9", 159.352, 17.880], ["M9", 159.352, 21.213], ["M9", 163.352, 14.547], ["M9", 163.352, 17.880], ["M9", 163.352, 21.213], ["M9", 167.352, 14.547], ["M9", 167.352, 17.880], ["M9", 167.352, 21.213],
    ["M9", 219.352, 14.547], ["M9", 219.352, 17.880], ["M9", 219.352, 21.213], ["M9", 223.352, 14.547], ["M9", 223.352, 17.880], ["M9", 223.352, 21.213], ["M9", 227.352, 14.547], ["M9", 227.352, 17.880], ["M9", 227.352, 21.213],
    ["M9", 279.352, 14.547], ["M9", 279.352, 17.880], ["M9", 279.352, 21.213], ["M9", 283.352, 14.547], ["M9", 283.352, 17.880], ["M9", 283.352, 21.213], ["M9", 287.352, 14.547], ["M9", 287.352, 17.880], ["M9", 287.352, 21.213],
    ["M9", 339.352, 14.547], ["M9", 339.352, 17.880], ["M9", 339.352, 21.213], ["M9", 343.352, 14.547], ["M9", 343.352, 17.880], ["M9", 343.352, 21.213], ["M9", 347.352, 14.547], ["M9", 347.352, 17.880], ["M9", 347.352, 21.213],
    ["M9", 399.352, 14.547], ["M9", 399.352, 17.880], ["M9", 399.352, 21.213], ["M9", 403.352, 14.547], ["M9", 403.352, 17.880], ["M9", 403.352, 21.213], ["M9", 407.352, 14.547], ["M9", 407.352, 17.880], ["M9", 407.352, 21.213],
    ["M9", 39.352, 44.547], ["M9", 39.352, 47.880], ["M9", 39.352, 51.213], ["M9", 43.352, 44.547], ["M9", 43.352, 47.880], ["M9", 43.352, 51.213], ["M9", 47.352, 44.547], ["M9", 47.352, 47.880], ["M9", 47.352, 51.213],
    ["M9", 99.352, 44.547], ["M9", 99.352, 47.880], ["M9", 99.352, 51.213], ["M9", 103.352, 44.547], ["M9", 103.352, 47.880], ["M9", 103.352, 51.213], ["M9", 107.352, 44.547], ["M9", 107.352, 47.880], ["M9", 107.352, 51.213],
    ["M9", 159.352, 44.547], ["M9", 159.352, 47.880], ["M9", 159.352, 51.213], ["M9", 163.352, 44.547], ["M9", 163.352, 47.880], ["M9", 163.352, 51.213], ["M9", 167.352, 44.547], ["M9", 167.352, 47.880], ["M9", 167.352, 51.213],
    ["M9", 219.352, 44.547], ["M9", 219.352, 47.880], ["M9", 219.352, 51.213], ["M9", 223.352, 44.547], ["M9", 223.352, 47.880], ["M9", 223.352, 51.213], ["M9", 227.352, 44.547], ["M9", 227.352, 47.880], ["M9", 227.352, 51.213],
    ["M9", 279.352, 44.547], ["M9", 279.352, 47.880], ["M9", 279.352, 51.213], ["M9", 283.352, 44.547], ["M9", 283.352, 47.880], ["M9", 283.352, 51.213], ["M9", 287.352, 44.547], ["M9", 287.352, 47.880], ["M9", 287.352, 51.213],
    ["M9", 339.352, 44.547], ["M9", 339.352, 47.880], ["M9", 339.352, 51.213], ["M9", 343.352, 44.547], ["M9", 343.352, 47.880], ["M9", 343.352, 51.213], ["M9", 347.352, 44.547], ["M9", 347.352, 47.880], ["M9", 347.352, 51.213],
    ["M9", 399.352, 44.547], ["M9", 399.352, 47.880], ["M9", 399.352, 51.213], ["M9", 403.352, 44.547], ["M9", 403.352, 47.880], ["M9", 403.352, 51.213], ["M9", 407.352, 44.547], ["M9", 407.352, 47.880], ["M9", 407.352, 51.213],
    ["M9", 39.352, 74.547], ["M9", 39.352, 77.880], ["M9", 39.352, 81.213], ["M9", 43.352, 74.547], ["M9", 43.352, 77.880], ["M9", 43.352, 81.213], ["M9", 47.352, 74.547], ["M9", 47.352, 77.880], ["M9", 47.352, 81.213],
    ["M9", 99.352, 74.547], ["M9", 99.352, 77.880], ["M9", 99.352, 81.213], ["M9", 103.352, 74.547], ["M9", 103.352, 77.880], ["M9", 103.352, 81.213], ["M9", 107.352, 74.547], ["M9", 107.352, 77.880], ["M9", 107.352, 81.213],
    ["M9", 159.352, 74.547], ["M9", 159.352, 77.880], ["M9", 159.352, 81.213], ["M9", 163.352, 74.547], ["M9", 163.352, 77.880], ["M9", 163.352, 81.213], ["M9", 167.352, 74.547], ["M9", 167.352, 77.880], ["M9", 167.352, 81.213],
    ["M9", 219.352, 74.547], ["M9", 219.352, 77.880], ["M9", 219.352, 81.213], ["M9", 223.352, 74.547], ["M9", 223.352, 77.880], ["M9", 223.352, 81.213], ["M9", 227.352, 74.547], ["M9", 227.352, 77.880], ["M9", 227.352, 81.213],
    ["M9", 279.352, 74.547], ["M9", 279.352, 77.880], ["M9", 279.352, 81.213], ["M9", 283.352, 74.547], ["M9", 283.352, 77.880], ["M9", 283.352, 81.213], ["M9", 287.352, 74.547], ["M9", 287.352, 77.880], ["M9", 287.352, 81.213],
    ["M9", 339.352, 74.547], ["M9", 339.352, 77.880], ["M9", 339.352, 81.213], ["M9", 343.352, 74.547], ["M9", 343.352, 77.880], ["M9", 343.352, 81.213], ["M9", 347.352, 74.547], ["M9", 347.352, 77.880], ["M9", 347.352, 81.213],
    ["M9", 399.352, 74.547], ["M9", 399.352, 77.880], ["M9", 399.352, 81.213], ["M9", 403.352, 74.547], ["M9", 403.352, 77.880], ["M9", 403.352, 81.213], ["M9", 407.352, 74.547], ["M9", 407.352, 77.880], ["M9", 407.352, 81.213],
    ["M9", 39.352, 104.547], ["M9", 39.352, 107.880], ["M9", 39.352, 111.213], ["M9", 43.352, 104.547], ["M9", 43.352, 107.880], ["M9", 43.352, 111.213], ["M9", 47.352, 104.547], ["M9", 47.352, 107.880], ["M9", 47.352, 111.213],
    ["M9", 99.352, 104.547], ["M9", 99.352, 107.880], ["M9", 99.352, 111.213], ["M9", 103.352, 104.547], ["M9", 103.352, 107.880], ["M9", 103.352, 111.213], ["M9", 107.352, 104.547], ["M9", 107.352, 107.880], ["M9", 107.352, 111.213],
    ["M9", 279.352, 104.547], ["M9", 279.352, 107.880], ["M9", 279.352, 111.213], ["M9", 283.352, 104.547], ["M9", 283.352, 107.880], ["M9", 283.352, 111.213], ["M9", 287.352, 104.547], ["M9", 287.352, 107.880], ["M9", 287.352, 111.213],
    ["M9", 339.352, 104.547], ["M9", 339.352, 107.880], ["M9", 339.352, 111.213], ["M9", 343.352, 104.547], ["M9", 343.352, 107.880], ["M9", 343.352, 111.213], ["M9", 347.352, 104.547], ["M9", 347.352, 107.880], ["M9", 347.352, 111.213],
    ["M9", 399.352, 104.547], ["M9", 399.352, 107.880], ["M9", 399.352, 111.213], ["M9", 403.352, 104.547], ["M9", 403.352, 107.880], ["M9", 403.352, 111.213], ["M9", 407.352, 104.547], ["M9", 407.352, 107.880], ["M9", 407.352, 111.213],
    ["M9", 39.352, 134.547], ["M9", 39.352, 137.880], ["M9", 39.352, 141.213], ["M9", 43.352, 134.547], ["M9", 43.352, 137.880], ["M9", 43.352, 141.213], ["M9", 47.352, 134.547], ["M9", 47.352, 137.880], ["M9", 47.352, 141.213],
    ["M9", 99.352, 134.547], ["M9", 99.352, 137.880], ["M9", 99.352, 141.213], ["M9", 103.352, 134.547], ["M9", 103.352, 137.880], ["M9", 103.352, 141.213], ["M9", 107.352, 134.547], ["M9", 107.352, 137.880], ["M9", 107.352, 141.213],
    ["M9", 159.352, 134.547], ["M9", 159.352, 137.880], ["M9", 159.352, 141.213], ["M9", 163.352, 134.547], ["M9", 163.352, 137.880], ["M9", 163.352, 141.213], ["M9", 167.352, 134.547], ["M9", 167.352, 137.880], ["M9", 167.352, 141.213],
    ["M9", 219.352, 134.547], ["M9", 219.352, 137.880], ["M9", 219.352, 141.213], ["M9", 223.352, 134.547], ["M9", 223.352, 137.880], ["M9", 223.352, 141.213], ["M9", 227.352, 134.547], ["M9", 227.352, 137.880], ["M9", 227.352, 141.213],
    ["M9", 279.352, 134.547], ["M9", 279.352, 137.880], ["M9", 279.352, 141.213], ["M9", 283.352, 134.547], ["M9", 283.352, 137.880], ["M9", 283.352, 141.213], ["M9", 287.352, 134.547], ["M9", 287.352, 137.880], ["M9", 287.352, 141.213],
    ["M9", 339.352, 134.547], ["M9", 339.352, 137.880], ["M9", 339.352, 141.213], ["M9", 343.352, 134.547], ["M9", 343.352, 137.880], ["M9", 343.352, 141.213], ["M9", 347.352, 134.547], ["M9", 347.352, 137.880], ["M9", 347.352, 141.213],
    ["M9", 399.352, 134.547], ["M9", 399.352, 137.880], ["M9", 399.352, 141.213], ["M9", 403.352, 134.547], ["M9", 403.352, 137.880], ["M9", 403.352, 141.213], ["M9", 407.352, 134.547], ["M9", 407.352, 137.880], ["M9", 407.352, 141.213],
    ["M9", 39.352, 164.547], ["M9", 39.352, 167.880], ["M9", 39.352, 171.213], ["M9", 43.352, 164.547], ["M9", 43.352, 167.880], ["M9", 43.352, 171.213], ["M9", 47.352, 164.547], ["M9", 47.352, 167.880], ["M9", 47.352, 171.213],
    ["M9", 99.352, 164.547], ["M9", 99.352, 167.880], ["M9", 99.352, 171.213], ["M9", 103.352, 164.547], ["M9", 103.352, 167.880], ["M9", 103.352, 171.213], ["M9", 107.352, 164.547], ["M9", 107.352, 167.880], ["M9", 107.352, 171.213],
    ["M9", 159.352, 164.547], ["M9", 159.352, 167.880], ["M9", 159.352, 171.213], ["M9", 163.352, 164.547], ["M9", 163.352, 167.880], ["M9", 163.352, 171.213], ["M9", 167.352, 164.547], ["M9", 167.352, 167.880], ["M9", 167.352, 171.213],
    ["M9", 219.352, 164.547], ["M9", 219.352, 167.880], ["M9", 219.352, 171.213], ["M9", 223.352, 164.547], ["M9", 223.352, 167.880], ["M9", 223.352, 171.213], ["M9", 227.352, 164.547], ["M9", 227.352, 167.880], ["M9", 227.352, 171.213],
    ["M9", 279.352, 164.547], ["M9", 279.352, 167.880], ["M9", 279.352, 171.213], ["M9", 283.352, 164.547], ["M9", 283.352, 167.880], ["M9", 283.352, 171.213], ["M9", 287.352, 164.547], ["M9", 287.352, 167.880], ["M9", 287.352, 171.213],
    ["M9", 339.352, 164.547], ["M9", 339.352, 167.880], ["M9", 339.352, 171.213], ["M9", 343.352, 164.547], ["M9", 343.352, 167.880], ["M9", 343.352, 171.213], ["M9", 347.352, 164.547], ["M9", 347.352, 167.880], ["M9", 347.352, 171.213],
    ["M9", 399.352, 164.547], ["M9", 399.352, 167.880], ["M9", 399.352, 171.213], ["M9", 403.352, 164.547], ["M9", 403.352, 167.880], ["M9", 403.352, 171.213], ["M9", 407.352, 164.547], ["M9", 407.352, 167.880], ["M9", 407.352, 171.213],
    ["M9", 39.352, 194.547], ["M9", 39.352, 197.880], ["M9", 39.352, 201.213], ["M9", 43.352, 194.547], ["M9", 43.352, 197.880], ["M9", 43.352, 201.213], ["M9", 47.352, 194.547], ["M9", 47.352, 197.880], ["M9", 47.352, 201.213],
    ["M9", 99.352, 194.547], ["M9", 99.352, 197.880], ["M9", 99.352, 201.213], ["M9", 103.352, 194.547], ["M9", 103.352, 197.880], ["M9", 103.352, 201.213], ["M9", 107.352, 194.547], ["M9", 107.352, 197.880], ["M9", 107.352, 201.213],
    ["M9", 159.352, 194.547], ["M9", 159.352, 197.880], ["M9", 159.352, 201.213], ["M9", 163.352, 194.547], ["M9", 163.352, 197.880], ["M9", 163.352, 201.213], ["M9", 167.352, 194.547], ["M9", 167.352, 197.880], ["M9", 167.352, 201.213],
    ["M9", 219.352, 194.547], ["M9", 219.352, 197.880], ["M9", 219.352, 201.213], ["M9", 223.352, 194.547], ["M9", 223.352, 197.880], ["M9", 223.352, 201.213], ["M9", 227.352, 194.547], ["M9", 227.352, 197.880], ["M9", 227.352, 201.213],
    ["M9", 279.352, 194.547], ["M9", 279.352, 197.880], ["M9", 279.352, 201.213], ["M9", 283.352, 194.547], ["M9", 283.352, 197.880], ["M9", 283.352, 201.213], ["M9", 287.352, 194.547], ["M9", 287.352, 197.880], ["M9", 287.352, 201.213],
    ["M9", 339.352, 194.547], ["M9", 339.352, 197.880], ["M9", 339.352, 201.213], ["M9", 343.352, 194.547], ["M9", 343.352, 197.880], ["M9", 343.352, 201.213], ["M9", 347.352, 194.547], ["M9", 347.352, 197.880], ["M9", 347.352, 201.213],
    ["M9", 399.352, 194.547], ["M9", 399.352, 197.880], ["M9", 399.352, 201.213], ["M9", 403.352, 194.547], ["M9", 403.352, 197.880], ["M9", 403.352, 201.213], ["M9", 407.352, 194.547], ["M9", 407.352, 197.880], ["M9", 407.352, 201.213],
]
sources.VDDA = [
    ["M9", 189.352, 104.547], ["M9", 189.352, 107.880], ["M9", 189.352, 111.213], ["M9", 193.352, 104.547], ["M9", 193.352, 107.880], ["M9", 193.352, 111.213], ["M9", 197.352, 104.547], ["M9", 197.352, 107.880], ["M9", 197.352, 111.213],
    ["M9", 219.352, 104.547], ["M9", 219.352, 107.880], ["M9", 219.352, 111.213], ["M9", 223.352, 104.547], ["M9", 223.352, 107.880], ["M9", 223.352, 111.213], ["M9", 227.352, 104.547], ["M9", 227.352, 107.880], ["M9", 227.352, 111.213],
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

# hardened partition, placed eight times
[[macro]]
name = "pvf_sector"
lef  = "$sector_views/pvf_sector.lef"
gds  = "build/pvf_sector/final.gds"
lib  = { slow = "$sector_views/pvf_sector_ss.lib", typical = "$sector_views/pvf_sector_tt.lib", fast = "$sector_views/pvf_sector_ff.lib" }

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
