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
# fingers (10 um pads on a 30 um pitch). The lists are copied from the bump
# record that the floorplan writes (build/pvf_top/power_sources.toml), and
# make signoff-top stops while the two differ.
[power]
workload = "test=workload +ring_ns=20"
sources.VDD = [
    ["M9", 13.256, 16.167], ["M9", 13.256, 19.500], ["M9", 13.256, 22.833], ["M9", 17.256, 16.167], ["M9", 17.256, 19.500], ["M9", 17.256, 22.833], ["M9", 21.256, 16.167], ["M9", 21.256, 19.500], ["M9", 21.256, 22.833],
    ["M9", 73.256, 16.167], ["M9", 73.256, 19.500], ["M9", 73.256, 22.833], ["M9", 77.256, 16.167], ["M9", 77.256, 19.500], ["M9", 77.256, 22.833], ["M9", 81.256, 16.167], ["M9", 81.256, 19.500], ["M9", 81.256, 22.833],
    ["M9", 133.256, 16.167], ["M9", 133.256, 19.500], ["M9", 133.256, 22.833], ["M9", 137.256, 16.167], ["M9", 137.256, 19.500], ["M9", 137.256, 22.833], ["M9", 141.256, 16.167], ["M9", 141.256, 19.500], ["M9", 141.256, 22.833],
    ["M9", 193.256, 16.167], ["M9", 193.256, 19.500], ["M9", 193.256, 22.833], ["M9", 197.256, 16.167], ["M9", 197.256, 19.500], ["M9", 197.256, 22.833], ["M9", 201.256, 16.167], ["M9", 201.256, 19.500], ["M9", 201.256, 22.833],
    ["M9", 253.256, 16.167], ["M9", 253.256, 19.500], ["M9", 253.256, 22.833], ["M9", 257.256, 16.167], ["M9", 257.256, 19.500], ["M9", 257.256, 22.833], ["M9", 261.256, 16.167], ["M9", 261.256, 19.500], ["M9", 261.256, 22.833],
    ["M9", 313.256, 16.167], ["M9", 313.256, 19.500], ["M9", 313.256, 22.833], ["M9", 317.256, 16.167], ["M9", 317.256, 19.500], ["M9", 317.256, 22.833], ["M9", 321.256, 16.167], ["M9", 321.256, 19.500], ["M9", 321.256, 22.833],
    ["M9", 373.256, 16.167], ["M9", 373.256, 19.500], ["M9", 373.256, 22.833], ["M9", 377.256, 16.167], ["M9", 377.256, 19.500], ["M9", 377.256, 22.833], ["M9", 381.256, 16.167], ["M9", 381.256, 19.500], ["M9", 381.256, 22.833],
    ["M9", 13.256, 46.167], ["M9", 13.256, 49.500], ["M9", 13.256, 52.833], ["M9", 17.256, 46.167], ["M9", 17.256, 49.500], ["M9", 17.256, 52.833], ["M9", 21.256, 46.167], ["M9", 21.256, 49.500], ["M9", 21.256, 52.833],
    ["M9", 73.256, 46.167], ["M9", 73.256, 49.500], ["M9", 73.256, 52.833], ["M9", 77.256, 46.167], ["M9", 77.256, 49.500], ["M9", 77.256, 52.833], ["M9", 81.256, 46.167], ["M9", 81.256, 49.500], ["M9", 81.256, 52.833],
    ["M9", 133.256, 46.167], ["M9", 133.256, 49.500], ["M9", 133.256, 52.833], ["M9", 137.256, 46.167], ["M9", 137.256, 49.500], ["M9", 137.256, 52.833], ["M9", 141.256, 46.167], ["M9", 141.256, 49.500], ["M9", 141.256, 52.833],
    ["M9", 193.256, 46.167], ["M9", 193.256, 49.500], ["M9", 193.256, 52.833], ["M9", 197.256, 46.167], ["M9", 197.256, 49.500], ["M9", 197.256, 52.833], ["M9", 201.256, 46.167], ["M9", 201.256, 49.500], ["M9", 201.256, 52.833],
    ["M9", 253.256, 46.167], ["M9", 253.256, 49.500], ["M9", 253.256, 52.833], ["M9", 257.256, 46.167], ["M9", 257.256, 49.500], ["M9", 257.256, 52.833], ["M9", 261.256, 46.167], ["M9", 261.256, 49.500], ["M9", 261.256, 52.833],
    ["M9", 313.256, 46.167], ["M9", 313.256, 49.500], ["M9", 313.256, 52.833], ["M9", 317.256, 46.167], ["M9", 317.256, 49.500], ["M9", 317.256, 52.833], ["M9", 321.256, 46.167], ["M9", 321.256, 49.500], ["M9", 321.256, 52.833],
    ["M9", 373.256, 46.167], ["M9", 373.256, 49.500], ["M9", 373.256, 52.833], ["M9", 377.256, 46.167], ["M9", 377.256, 49.500], ["M9", 377.256, 52.833], ["M9", 381.256, 46.167], ["M9", 381.256, 49.500], ["M9", 381.256, 52.833],
    ["M9", 13.256, 76.167], ["M9", 13.256, 79.500], ["M9", 13.256, 82.833], ["M9", 17.256, 76.167], ["M9", 17.256, 79.500], ["M9", 17.256, 82.833], ["M9", 21.256, 76.167], ["M9", 21.256, 79.500], ["M9", 21.256, 82.833],
    ["M9", 73.256, 76.167], ["M9", 73.256, 79.500], ["M9", 73.256, 82.833], ["M9", 77.256, 76.167], ["M9", 77.256, 79.500], ["M9", 77.256, 82.833], ["M9", 81.256, 76.167], ["M9", 81.256, 79.500], ["M9", 81.256, 82.833],
    ["M9", 133.256, 76.167], ["M9", 133.256, 79.500], ["M9", 133.256, 82.833], ["M9", 137.256, 76.167], ["M9", 137.256, 79.500], ["M9", 137.256, 82.833], ["M9", 141.256, 76.167], ["M9", 141.256, 79.500], ["M9", 141.256, 82.833],
    ["M9", 193.256, 76.167], ["M9", 193.256, 79.500], ["M9", 193.256, 82.833], ["M9", 197.256, 76.167], ["M9", 197.256, 79.500], ["M9", 197.256, 82.833], ["M9", 201.256, 76.167], ["M9", 201.256, 79.500], ["M9", 201.256, 82.833],
    ["M9", 253.256, 76.167], ["M9", 253.256, 79.500], ["M9", 253.256, 82.833], ["M9", 257.256, 76.167], ["M9", 257.256, 79.500], ["M9", 257.256, 82.833], ["M9", 261.256, 76.167], ["M9", 261.256, 79.500], ["M9", 261.256, 82.833],
    ["M9", 313.256, 76.167], ["M9", 313.256, 79.500], ["M9", 313.256, 82.833], ["M9", 317.256, 76.167], ["M9", 317.256, 79.500], ["M9", 317.256, 82.833], ["M9", 321.256, 76.167], ["M9", 321.256, 79.500], ["M9", 321.256, 82.833],
    ["M9", 373.256, 76.167], ["M9", 373.256, 79.500], ["M9", 373.256, 82.833], ["M9", 377.256, 76.167], ["M9", 377.256, 79.500], ["M9", 377.256, 82.833], ["M9", 381.256, 76.167], ["M9", 381.256, 79.500], ["M9", 381.256, 82.833],
    ["M9", 13.256, 106.167], ["M9", 13.256, 109.500], ["M9", 13.256, 112.833], ["M9", 17.256, 106.167], ["M9", 17.256, 109.500], ["M9", 17.256, 112.833], ["M9", 21.256, 106.167], ["M9", 21.256, 109.500], ["M9", 21.256, 112.833],
    ["M9", 73.256, 106.167], ["M9", 73.256, 109.500], ["M9", 73.256, 112.833], ["M9", 77.256, 106.167], ["M9", 77.256, 109.500], ["M9", 77.256, 112.833], ["M9", 81.256, 106.167], ["M9", 81.256, 109.500], ["M9", 81.256, 112.833],
    ["M9", 133.256, 106.167], ["M9", 133.256, 109.500], ["M9", 133.256, 112.833], ["M9", 137.256, 106.167], ["M9", 137.256, 109.500], ["M9", 137.256, 112.833], ["M9", 141.256, 106.167], ["M9", 141.256, 109.500], ["M9", 141.256, 112.833],
    ["M9", 253.256, 106.167], ["M9", 253.256, 109.500], ["M9", 253.256, 112.833], ["M9", 257.256, 106.167], ["M9", 257.256, 109.500], ["M9", 257.256, 112.833], ["M9", 261.256, 106.167], ["M9", 261.256, 109.500], ["M9", 261.256, 112.833],
    ["M9", 313.256, 106.167], ["M9", 313.256, 109.500], ["M9", 313.256, 112.833], ["M9", 317.256, 106.167], ["M9", 317.256, 109.500], ["M9", 317.256, 112.833], ["M9", 321.256, 106.167], ["M9", 321.256, 109.500], ["M9", 321.256, 112.833],
    ["M9", 373.256, 106.167], ["M9", 373.256, 109.500], ["M9", 373.256, 112.833], ["M9", 377.256, 106.167], ["M9", 377.256, 109.500], ["M9", 377.256, 112.833], ["M9", 381.256, 106.167], ["M9", 381.256, 109.500], ["M9", 381.256, 112.833],
    ["M9", 13.256, 136.167], ["M9", 13.256, 139.500], ["M9", 13.256, 142.833], ["M9", 17.256, 136.167], ["M9", 17.256, 139.500], ["M9", 17.256, 142.833], ["M9", 21.256, 136.167], ["M9", 21.256, 139.500], ["M9", 21.256, 142.833],
    ["M9", 73.256, 136.167], ["M9", 73.256, 139.500], ["M9", 73.256, 142.833], ["M9", 77.256, 136.167], ["M9", 77.256, 139.500], ["M9", 77.256, 142.833], ["M9", 81.256, 136.167], ["M9", 81.256, 139.500], ["M9", 81.256, 142.833],
    ["M9", 133.256, 136.167], ["M9", 133.256, 139.500], ["M9", 133.256, 142.833], ["M9", 137.256, 136.167], ["M9", 137.256, 139.500], ["M9", 137.256, 142.833], ["M9", 141.256, 136.167], ["M9", 141.256, 139.500], ["M9", 141.256, 142.833],
    ["M9", 193.256, 136.167], ["M9", 193.256, 139.500], ["M9", 193.256, 142.833], ["M9", 197.256, 136.167], ["M9", 197.256, 139.500], ["M9", 197.256, 142.833], ["M9", 201.256, 136.167], ["M9", 201.256, 139.500], ["M9", 201.256, 142.833],
    ["M9", 253.256, 136.167], ["M9", 253.256, 139.500], ["M9", 253.256, 142.833], ["M9", 257.256, 136.167], ["M9", 257.256, 139.500], ["M9", 257.256, 142.833], ["M9", 261.256, 136.167], ["M9", 261.256, 139.500], ["M9", 261.256, 142.833],
    ["M9", 313.256, 136.167], ["M9", 313.256, 139.500], ["M9", 313.256, 142.833], ["M9", 317.256, 136.167], ["M9", 317.256, 139.500], ["M9", 317.256, 142.833], ["M9", 321.256, 136.167], ["M9", 321.256, 139.500], ["M9", 321.256, 142.833],
    ["M9", 373.256, 136.167], ["M9", 373.256, 139.500], ["M9", 373.256, 142.833], ["M9", 377.256, 136.167], ["M9", 377.256, 139.500], ["M9", 377.256, 142.833], ["M9", 381.256, 136.167], ["M9", 381.256, 139.500], ["M9", 381.256, 142.833],
    ["M9", 13.256, 166.167], ["M9", 13.256, 169.500], ["M9", 13.256, 172.833], ["M9", 17.256, 166.167], ["M9", 17.256, 169.500], ["M9", 17.256, 172.833], ["M9", 21.256, 166.167], ["M9", 21.256, 169.500], ["M9", 21.256, 172.833],
    ["M9", 73.256, 166.167], ["M9", 73.256, 169.500], ["M9", 73.256, 172.833], ["M9", 77.256, 166.167], ["M9", 77.256, 169.500], ["M9", 77.256, 172.833], ["M9", 81.256, 166.167], ["M9", 81.256, 169.500], ["M9", 81.256, 172.833],
    ["M9", 133.256, 166.167], ["M9", 133.256, 169.500], ["M9", 133.256, 172.833], ["M9", 137.256, 166.167], ["M9", 137.256, 169.500], ["M9", 137.256, 172.833], ["M9", 141.256, 166.167], ["M9", 141.256, 169.500], ["M9", 141.256, 172.833],
    ["M9", 193.256, 166.167], ["M9", 193.256, 169.500], ["M9", 193.256, 172.833], ["M9", 197.256, 166.167], ["M9", 197.256, 169.500], ["M9", 197.256, 172.833], ["M9", 201.256, 166.167], ["M9", 201.256, 169.500], ["M9", 201.256, 172.833],
    ["M9", 253.256, 166.167], ["M9", 253.256, 169.500], ["M9", 253.256, 172.833], ["M9", 257.256, 166.167], ["M9", 257.256, 169.500], ["M9", 257.256, 172.833], ["M9", 261.256, 166.167], ["M9", 261.256, 169.500], ["M9", 261.256, 172.833],
    ["M9", 313.256, 166.167], ["M9", 313.256, 169.500], ["M9", 313.256, 172.833], ["M9", 317.256, 166.167], ["M9", 317.256, 169.500], ["M9", 317.256, 172.833], ["M9", 321.256, 166.167], ["M9", 321.256, 169.500], ["M9", 321.256, 172.833],
    ["M9", 373.256, 166.167], ["M9", 373.256, 169.500], ["M9", 373.256, 172.833], ["M9", 377.256, 166.167], ["M9", 377.256, 169.500], ["M9", 377.256, 172.833], ["M9", 381.256, 166.167], ["M9", 381.256, 169.500], ["M9", 381.256, 172.833],
    ["M9", 13.256, 196.167], ["M9", 13.256, 199.500], ["M9", 13.256, 202.833], ["M9", 17.256, 196.167], ["M9", 17.256, 199.500], ["M9", 17.256, 202.833], ["M9", 21.256, 196.167], ["M9", 21.256, 199.500], ["M9", 21.256, 202.833],
    ["M9", 73.256, 196.167], ["M9", 73.256, 199.500], ["M9", 73.256, 202.833], ["M9", 77.256, 196.167], ["M9", 77.256, 199.500], ["M9", 77.256, 202.833], ["M9", 81.256, 196.167], ["M9", 81.256, 199.500], ["M9", 81.256, 202.833],
    ["M9", 133.256, 196.167], ["M9", 133.256, 199.500], ["M9", 133.256, 202.833], ["M9", 137.256, 196.167], ["M9", 137.256, 199.500], ["M9", 137.256, 202.833], ["M9", 141.256, 196.167], ["M9", 141.256, 199.500], ["M9", 141.256, 202.833],
    ["M9", 193.256, 196.167], ["M9", 193.256, 199.500], ["M9", 193.256, 202.833], ["M9", 197.256, 196.167], ["M9", 197.256, 199.500], ["M9", 197.256, 202.833], ["M9", 201.256, 196.167], ["M9", 201.256, 199.500], ["M9", 201.256, 202.833],
    ["M9", 253.256, 196.167], ["M9", 253.256, 199.500], ["M9", 253.256, 202.833], ["M9", 257.256, 196.167], ["M9", 257.256, 199.500], ["M9", 257.256, 202.833], ["M9", 261.256, 196.167], ["M9", 261.256, 199.500], ["M9", 261.256, 202.833],
    ["M9", 313.256, 196.167], ["M9", 313.256, 199.500], ["M9", 313.256, 202.833], ["M9", 317.256, 196.167], ["M9", 317.256, 199.500], ["M9", 317.256, 202.833], ["M9", 321.256, 196.167], ["M9", 321.256, 199.500], ["M9", 321.256, 202.833],
    ["M9", 373.256, 196.167], ["M9", 373.256, 199.500], ["M9", 373.256, 202.833], ["M9", 377.256, 196.167], ["M9", 377.256, 199.500], ["M9", 377.256, 202.833], ["M9", 381.256, 196.167], ["M9", 381.256, 199.500], ["M9", 381.256, 202.833]
]
sources.VSS = [
    ["M9", 43.256, 16.167], ["M9", 43.256, 19.500], ["M9", 43.256, 22.833], ["M9", 47.256, 16.167], ["M9", 47.256, 19.500], ["M9", 47.256, 22.833], ["M9", 51.256, 16.167], ["M9", 51.256, 19.500], ["M9", 51.256, 22.833],
    ["M9", 103.256, 16.167], ["M9", 103.256, 19.500], ["M9", 103.256, 22.833], ["M9", 107.256, 16.167], ["M9", 107.256, 19.500], ["M9", 107.256, 22.833], ["M9", 111.256, 16.167], ["M9", 111.256, 19.500], ["M9", 111.256, 22.833],
    ["M9", 163.256, 16.167], ["M9", 163.256, 19.500], ["M9", 163.256, 22.833], ["M9", 167.256, 16.167], ["M9", 167.256, 19.500], ["M9", 167.256, 22.833], ["M9", 171.256, 16.167], ["M9", 171.256, 19.500], ["M9", 171.256, 22.833],
    ["M9", 223.256, 16.167], ["M9", 223.256, 19.500], ["M9", 223.256, 22.833], ["M9", 227.256, 16.167], ["M9", 227.256, 19.500], ["M9", 227.256, 22.833], ["M9", 231.256, 16.167], ["M9", 231.256, 19.500], ["M9", 231.256, 22.833],
    ["M9", 283.256, 16.167], ["M9", 283.256, 19.500], ["M9", 283.256, 22.833], ["M9", 287.256, 16.167], ["M9", 287.256, 19.500], ["M9", 287.256, 22.833], ["M9", 291.256, 16.167], ["M9", 291.256, 19.500], ["M9", 291.256, 22.833],
    ["M9", 343.256, 16.167], ["M9", 343.256, 19.500], ["M9", 343.256, 22.833], ["M9", 347.256, 16.167], ["M9", 347.256, 19.500], ["M9", 347.256, 22.833], ["M9", 351.256, 16.167], ["M9", 351.256, 19.500], ["M9", 351.256, 22.833],
    ["M9", 403.256, 16.167], ["M9", 403.256, 19.500], ["M9", 403.256, 22.833], ["M9", 407.256, 16.167], ["M9", 407.256, 19.500], ["M9", 407.256, 22.833], ["M9", 411.256, 16.167], ["M9", 411.256, 19.500], ["M9", 411.256, 22.833],
    ["M9", 43.256, 46.167], ["M9", 43.256, 49.500], ["M9", 43.256, 52.833], ["M9", 47.256, 46.167], ["M9", 47.256, 49.500], ["M9", 47.256, 52.833], ["M9", 51.256, 46.167], ["M9", 51.256, 49.500], ["M9", 51.256, 52.833],
    ["M9", 103.256, 46.167], ["M9", 103.256, 49.500], ["M9", 103.256, 52.833], ["M9", 107.256, 46.167], ["M9", 107.256, 49.500], ["M9", 107.256, 52.833], ["M9", 111.256, 46.167], ["M9", 111.256, 49.500], ["M9", 111.256, 52.833],
    ["M9", 163.256, 46.167], ["M9", 163.256, 49.500], ["M9", 163.256, 52.833], ["M9", 167.256, 46.167], ["M9", 167.256, 49.500], ["M9", 167.256, 52.833], ["M9", 171.256, 46.167], ["M9", 171.256, 49.500], ["M9", 171.256, 52.833],
    ["M9", 223.256, 46.167], ["M9", 223.256, 49.500], ["M9", 223.256, 52.833], ["M9", 227.256, 46.167], ["M9", 227.256, 49.500], ["M9", 227.256, 52.833], ["M9", 231.256, 46.167], ["M9", 231.256, 49.500], ["M9", 231.256, 52.833],
    ["M9", 283.256, 46.167], ["M9", 283.256, 49.500], ["M9", 283.256, 52.833], ["M9", 287.256, 46.167], ["M9", 287.256, 49.500], ["M9", 287.256, 52.833], ["M9", 291.256, 46.167], ["M9", 291.256, 49.500], ["M9", 291.256, 52.833],
    ["M9", 343.256, 46.167], ["M9", 343.256, 49.500], ["M9", 343.256, 52.833], ["M9", 347.256, 46.167], ["M9", 347.256, 49.500], ["M9", 347.256, 52.833], ["M9", 351.256, 46.167], ["M9", 351.256, 49.500], ["M9", 351.256, 52.833],
    ["M9", 403.256, 46.167], ["M9", 403.256, 49.500], ["M9", 403.256, 52.833], ["M9", 407.256, 46.167], ["M9", 407.256, 49.500], ["M9", 407.256, 52.833], ["M9", 411.256, 46.167], ["M9", 411.256, 49.500], ["M9", 411.256, 52.833],
    ["M9", 43.256, 76.167], ["M9", 43.256, 79.500], ["M9", 43.256, 82.833], ["M9", 47.256, 76.167], ["M9", 47.256, 79.500], ["M9", 47.256, 82.833], ["M9", 51.256, 76.167], ["M9", 51.256, 79.500], ["M9", 51.256, 82.833],
    ["M9", 103.256, 76.167], ["M9", 103.256, 79.500], ["M9", 103.256, 82.833], ["M9", 107.256, 76.167], ["M9", 107.256, 79.500], ["M9", 107.256, 82.833], ["M9", 111.256, 76.167], ["M9", 111.256, 79.500], ["M9", 111.256, 82.833],
    ["M9", 163.256, 76.167], ["M9", 163.256, 79.500], ["M9", 163.256, 82.833], ["M9", 167.256, 76.167], ["M9", 167.256, 79.500], ["M9", 167.256, 82.833], ["M9", 171.256, 76.167], ["M9", 171.256, 79.500], ["M9", 171.256, 82.833],
    ["M9", 223.256, 76.167], ["M9", 223.256, 79.500], ["M9", 223.256, 82.833], ["M9", 227.256, 76.167], ["M9", 227.256, 79.500], ["M9", 227.256, 82.833], ["M9", 231.256, 76.167], ["M9", 231.256, 79.500], ["M9", 231.256, 82.833],
    ["M9", 283.256, 76.167], ["M9", 283.256, 79.500], ["M9", 283.256, 82.833], ["M9", 287.256, 76.167], ["M9", 287.256, 79.500], ["M9", 287.256, 82.833], ["M9", 291.256, 76.167], ["M9", 291.256, 79.500], ["M9", 291.256, 82.833],
    ["M9", 343.256, 76.167], ["M9", 343.256, 79.500], ["M9", 343.256, 82.833], ["M9", 347.256, 76.167], ["M9", 347.256, 79.500], ["M9", 347.256, 82.833], ["M9", 351.256, 76.167], ["M9", 351.256, 79.500], ["M9", 351.256, 82.833],
    ["M9", 403.256, 76.167], ["M9", 403.256, 79.500], ["M9", 403.256, 82.833], ["M9", 407.256, 76.167], ["M9", 407.256, 79.500], ["M9", 407.256, 82.833], ["M9", 411.256, 76.167], ["M9", 411.256, 79.500], ["M9", 411.256, 82.833],
    ["M9", 43.256, 106.167], ["M9", 43.256, 109.500], ["M9", 43.256, 112.833], ["M9", 47.256, 106.167], ["M9", 47.256, 109.500], ["M9", 47.256, 112.833], ["M9", 51.256, 106.167], ["M9", 51.256, 109.500], ["M9", 51.256, 112.833],
    ["M9", 103.256, 106.167], ["M9", 103.256, 109.500], ["M9", 103.256, 112.833], ["M9", 107.256, 106.167], ["M9", 107.256, 109.500], ["M9", 107.256, 112.833], ["M9", 111.256, 106.167], ["M9", 111.256, 109.500], ["M9", 111.256, 112.833],
    ["M9", 283.256, 106.167], ["M9", 283.256, 109.500], ["M9", 283.256, 112.833], ["M9", 287.256, 106.167], ["M9", 287.256, 109.500], ["M9", 287.256, 112.833], ["M9", 291.256, 106.167], ["M9", 291.256, 109.500], ["M9", 291.256, 112.833],
    ["M9", 343.256, 106.167], ["M9", 343.256, 109.500], ["M9", 343.256, 112.833], ["M9", 347.256, 106.167], ["M9", 347.256, 109.500], ["M9", 347.256, 112.833], ["M9", 351.256, 106.167], ["M9", 351.256, 109.500], ["M9", 351.256, 112.833],
    ["M9", 403.256, 106.167], ["M9", 403.256, 109.500], ["M9", 403.256, 112.833], ["M9", 407.256, 106.167], ["M9", 407.256, 109.500], ["M9", 407.256, 112.833], ["M9", 411.256, 106.167], ["M9", 411.256, 109.500], ["M9", 411.256, 112.833],
    ["M9", 43.256, 136.167], ["M9", 43.256, 139.500], ["M9", 43.256, 142.833], ["M9", 47.256, 136.167], ["M9", 47.256, 139.500], ["M9", 47.256, 142.833], ["M9", 51.256, 136.167], ["M9", 51.256, 139.500], ["M9", 51.256, 142.833],
    ["M9", 103.256, 136.167], ["M9", 103.256, 139.500], ["M9", 103.256, 142.833], ["M9", 107.256, 136.167], ["M9", 107.256, 139.500], ["M9", 107.256, 142.833], ["M9", 111.256, 136.167], ["M9", 111.256, 139.500], ["M9", 111.256, 142.833],
    ["M9", 163.256, 136.167], ["M9", 163.256, 139.500], ["M9", 163.256, 142.833], ["M9", 167.256, 136.167], ["M9", 167.256, 139.500], ["M9", 167.256, 142.833], ["M9", 171.256, 136.167], ["M9", 171.256, 139.500], ["M9", 171.256, 142.833],
    ["M9", 223.256, 136.167], ["M9", 223.256, 139.500], ["M9", 223.256, 142.833], ["M9", 227.256, 136.167], ["M9", 227.256, 139.500], ["M9", 227.256, 142.833], ["M9", 231.256, 136.167], ["M9", 231.256, 139.500], ["M9", 231.256, 142.833],
    ["M9", 283.256, 136.167], ["M9", 283.256, 139.500], ["M9", 283.256, 142.833], ["M9", 287.256, 136.167], ["M9", 287.256, 139.500], ["M9", 287.256, 142.833], ["M9", 291.256, 136.167], ["M9", 291.256, 139.500], ["M9", 291.256, 142.833],
    ["M9", 343.256, 136.167], ["M9", 343.256, 139.500], ["M9", 343.256, 142.833], ["M9", 347.256, 136.167], ["M9", 347.256, 139.500], ["M9", 347.256, 142.833], ["M9", 351.256, 136.167], ["M9", 351.256, 139.500], ["M9", 351.256, 142.833],
    ["M9", 403.256, 136.167], ["M9", 403.256, 139.500], ["M9", 403.256, 142.833], ["M9", 407.256, 136.167], ["M9", 407.256, 139.500], ["M9", 407.256, 142.833], ["M9", 411.256, 136.167], ["M9", 411.256, 139.500], ["M9", 411.256, 142.833],
    ["M9", 43.256, 166.167], ["M9", 43.256, 169.500], ["M9", 43.256, 172.833], ["M9", 47.256, 166.167], ["M9", 47.256, 169.500], ["M9", 47.256, 172.833], ["M9", 51.256, 166.167], ["M9", 51.256, 169.500], ["M9", 51.256, 172.833],
    ["M9", 103.256, 166.167], ["M9", 103.256, 169.500], ["M9", 103.256, 172.833], ["M9", 107.256, 166.167], ["M9", 107.256, 169.500], ["M9", 107.256, 172.833], ["M9", 111.256, 166.167], ["M9", 111.256, 169.500], ["M9", 111.256, 172.833],
    ["M9", 163.256, 166.167], ["M9", 163.256, 169.500], ["M9", 163.256, 172.833], ["M9", 167.256, 166.167], ["M9", 167.256, 169.500], ["M9", 167.256, 172.833], ["M9", 171.256, 166.167], ["M9", 171.256, 169.500], ["M9", 171.256, 172.833],
    ["M9", 223.256, 166.167], ["M9", 223.256, 169.500], ["M9", 223.256, 172.833], ["M9", 227.256, 166.167], ["M9", 227.256, 169.500], ["M9", 227.256, 172.833], ["M9", 231.256, 166.167], ["M9", 231.256, 169.500], ["M9", 231.256, 172.833],
    ["M9", 283.256, 166.167], ["M9", 283.256, 169.500], ["M9", 283.256, 172.833], ["M9", 287.256, 166.167], ["M9", 287.256, 169.500], ["M9", 287.256, 172.833], ["M9", 291.256, 166.167], ["M9", 291.256, 169.500], ["M9", 291.256, 172.833],
    ["M9", 343.256, 166.167], ["M9", 343.256, 169.500], ["M9", 343.256, 172.833], ["M9", 347.256, 166.167], ["M9", 347.256, 169.500], ["M9", 347.256, 172.833], ["M9", 351.256, 166.167], ["M9", 351.256, 169.500], ["M9", 351.256, 172.833],
    ["M9", 403.256, 166.167], ["M9", 403.256, 169.500], ["M9", 403.256, 172.833], ["M9", 407.256, 166.167], ["M9", 407.256, 169.500], ["M9", 407.256, 172.833], ["M9", 411.256, 166.167], ["M9", 411.256, 169.500], ["M9", 411.256, 172.833],
    ["M9", 43.256, 196.167], ["M9", 43.256, 199.500], ["M9", 43.256, 202.833], ["M9", 47.256, 196.167], ["M9", 47.256, 199.500], ["M9", 47.256, 202.833], ["M9", 51.256, 196.167], ["M9", 51.256, 199.500], ["M9", 51.256, 202.833],
    ["M9", 103.256, 196.167], ["M9", 103.256, 199.500], ["M9", 103.256, 202.833], ["M9", 107.256, 196.167], ["M9", 107.256, 199.500], ["M9", 107.256, 202.833], ["M9", 111.256, 196.167], ["M9", 111.256, 199.500], ["M9", 111.256, 202.833],
    ["M9", 163.256, 196.167], ["M9", 163.256, 199.500], ["M9", 163.256, 202.833], ["M9", 167.256, 196.167], ["M9", 167.256, 199.500], ["M9", 167.256, 202.833], ["M9", 171.256, 196.167], ["M9", 171.256, 199.500], ["M9", 171.256, 202.833],
    ["M9", 223.256, 196.167], ["M9", 223.256, 199.500], ["M9", 223.256, 202.833], ["M9", 227.256, 196.167], ["M9", 227.256, 199.500], ["M9", 227.256, 202.833], ["M9", 231.256, 196.167], ["M9", 231.256, 199.500], ["M9", 231.256, 202.833],
    ["M9", 283.256, 196.167], ["M9", 283.256, 199.500], ["M9", 283.256, 202.833], ["M9", 287.256, 196.167], ["M9", 287.256, 199.500], ["M9", 287.256, 202.833], ["M9", 291.256, 196.167], ["M9", 291.256, 199.500], ["M9", 291.256, 202.833],
    ["M9", 343.256, 196.167], ["M9", 343.256, 199.500], ["M9", 343.256, 202.833], ["M9", 347.256, 196.167], ["M9", 347.256, 199.500], ["M9", 347.256, 202.833], ["M9", 351.256, 196.167], ["M9", 351.256, 199.500], ["M9", 351.256, 202.833],
    ["M9", 403.256, 196.167], ["M9", 403.256, 199.500], ["M9", 403.256, 202.833], ["M9", 407.256, 196.167], ["M9", 407.256, 199.500], ["M9", 407.256, 202.833], ["M9", 411.256, 196.167], ["M9", 411.256, 199.500], ["M9", 411.256, 202.833]
]
sources.VDDA = [
    ["M9", 193.256, 106.167], ["M9", 193.256, 109.500], ["M9", 193.256, 112.833], ["M9", 197.256, 106.167], ["M9", 197.256, 109.500], ["M9", 197.256, 112.833], ["M9", 201.256, 106.167], ["M9", 201.256, 109.500], ["M9", 201.256, 112.833],
    ["M9", 223.256, 106.167], ["M9", 223.256, 109.500], ["M9", 223.256, 112.833], ["M9", 227.256, 106.167], ["M9", 227.256, 109.500], ["M9", 227.256, 112.833], ["M9", 231.256, 106.167], ["M9", 231.256, 109.500], ["M9", 231.256, 112.833]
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
