# ============================================================================
# config.mk  pvf_sector layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

export SECTOR_FUNC_SDC           ?= constraints/pvf_sector_func.sdc
export SECTOR_SHIFT_SDC          ?= constraints/pvf_sector_shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die in um, on the site grid (0.054 x 0.270). The height is derived from
# 52% utilization of cells, taps and macros in the final layout: run R2
# used 3,413 um2 of a 6,799 um2 core routed (50.2%), so a core of 258 rows
# (93.960 x 69.660 um) holds it at 52.1%. Global placement reads about one
# point lower.
export SECTOR_DIE_WIDTH          ?= 96.120
export SECTOR_DIE_HEIGHT         ?= 71.82
export SECTOR_CORE_MARGIN        ?= 1.08
export SECTOR_UTIL_TARGET        ?= 52

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export SECTOR_MACRO_HALO         ?= 2.16
export SECTOR_HIST_GAP           ?= 23.76
export SECTOR_HIST_Y             ?= 5.40

# ----------------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------------

export SECTOR_TAP_DISTANCE       ?= 25
export SECTOR_STRAP_PITCH        ?= 5.40
export SECTOR_MEMORY_STRAP_PITCH ?= 1.08

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export SECTOR_PIN_LAYER          ?= M5
export SECTOR_PIN_EDGE_MARGIN    ?= 2.16

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export SECTOR_PLACE_DENSITY      ?= 0.65
export SECTOR_SCAN_CHAINS        ?= 4
export SECTOR_SYNC_FIRST_STAGE   ?= *sync*.stage_0*

# Spare islands: every logic cell within the reach (x plus y, um) of a spare
# of each type. The spread allows for an island's own size and its moves in
# legalization.
export SECTOR_SPARE_REACH        ?= 20
export SECTOR_SPARE_SPREAD       ?= 3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export SECTOR_MIN_LAYER          ?= M2
export SECTOR_MAX_LAYER          ?= M6

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Clock tree insertion delay in ps that the views assume until the tree is
# built, by corner.
export SECTOR_TREE_LATENCY       ?= ss 180 tt 130 ff 100
