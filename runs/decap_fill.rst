=====================================
Decap fill, runs B11 and C32
=====================================

.. ===========================================================================
.. decap_fill.rst  decap cells in the free rows of both levels
.. ===========================================================================

1. Runs
=======

Both levels filled their free row sites with filler cells only. B11 and C32
fill them with the kit's decap cells where they fit and filler cells in the
rest, with the taps kept (``flow/common/decap_fill.tcl``, called by each
level's finish stage). The figures before the change come from the same
flow rebuilt at commit 323d117 (the partition reads B10's figures) and run
through the same sign-off groups, except the top's drc, which is R4's
(layout C20). The commands were:

.. code-block:: text

    make finish-sector gds-sector THREADS=4
    signoff run signoff/pvf_sector.toml --only placement,routing,grid,drc,lvs \
        --out build/signoff/decap_sector -j 4
    make finish-top gds-top THREADS=4
    signoff run signoff/pvf_top.toml --only placement,routing,grid,lvs \
        --out build/signoff/decap_top -j 4
    signoff run signoff/pvf_top.toml --only drc --out build/signoff/decap_top_drc -j 4

The flow prints one line a level, as in these lines of B11 and C32:

.. code-block:: text

    fill: decap 14674 cells 2558.7 um2 (95.4% of free row area), filler 6722 cells 122.0 um2
    fill: decap 75506 cells 20323.5 um2 (99.0% of free row area), filler 10636 cells 199.4 um2

The sign-off's figures and the fill are compared in the following table.

======================== ================== ============== ============== ==============
Figure                   Partition before   B11            Top before     C32
======================== ================== ============== ============== ==============
Decap cells              0                  14,674         0              75,506
Decap area               0                  2,558.7 um2    0              20,323.5 um2
Share of free row area   0                  95.4%          0              99.0%
Filler cells             94,461             6,722          707,505        10,636
Free row area            2,680.7 um2        2,680.7 um2    20,522.9 um2   20,522.9 um2
Placed cells (sign-off)  15,624             15,624         18,290         18,290
Utilization (sign-off)   52.10%             52.10%         234.40%        234.40%
Router violations        0                  0              0              0
Signal wire length       75,718 um          75,718 um      197,329 um     197,329 um
Signal vias              142,234            142,234        156,644        156,644
DRC judged markers       0                  0              0 (R4)         0
DRC stock markers        13,587             13,587         267,824 (R4)   267,744
placement, grid, lvs     pass               pass           pass           pass
======================== ================== ============== ============== ==============

The top's utilization figure divides by its core, which holds only the
spine rows, so it exceeds 100% with the partitions and the PLL counted as
macros.

2. Method
=========

The decaps go into the routed layout after the ECO stage (partition) or the
routing stage (top), before the database is written and before extraction.
In each run of free sites, the sites within 25 um of a tap of the same row
take the widest decaps that fit (``DECAPx10``, ``x6``, ``x4``, ``x2``,
``x1``, 22 to 4 sites wide), and the filler cells take the rest. A run of an
odd number of sites keeps one site for a ``FILLERxp5``. Rows without a tap
keep plain fill, because the sign-off measures every decap to a tap of its
wells. The router's checker then runs, a decap that a marker touches on
M1 or V1 (the decap's layers) is replaced by fill, and the check repeats
until no marker touches a decap. The stage fails if the checker's report
cannot be read in full, if decaps are still flagged after four rounds, or
if any row site is left empty.

This method was tried first, because it leaves the routed wiring as it is:
the signal wire length and via count of both levels are unchanged, and no
net is routed again. The checker flagged no decap at either level, and the
sign-off's own router check read no violation, so inserting decaps before
detailed routing was not tried.

The decaps' M1 lies inside the cell, 40 nm or more from its side edges and
clear of the rails, and both levels route signals from M2 up. A conflict
can therefore come only from M1 or V1 of the wiring beside a decap, such as
a pin access via, and the checker found none on these layouts.

The decaps are RVT. The kit draws the LVT and SLVT implants exactly over
each cell's outline and RVT draws none, so an RVT decap adds no implant
shape beside any neighbour. The deck's one Vt rule forbids LVT over SLVT,
which abutting cells never make. RVT is also the flavor of most of the
partition's logic (11,318 of its 15,624 cells).

3. Top markers before fill
==========================

At the top the router's checker reports two markers that are not the
decaps' and that it reports on the routed layout before any fill as well:

.. code-block:: text

    violation type: Short
        srcs: net:VSS obstruction:
        bbox = (183.2560, 99.8000) - (186.2560, 100.0500) on Layer M8
    violation type: Short
        srcs: net:VSS obstruction:
        bbox = (183.2560, 108.5500) - (186.2560, 110.0500) on Layer M8

They lie 1 um west of the PLL's halo. The first version of the stage matched
markers on every layer, so these two took out 29 decaps in the rows below
and left the same two markers. The stage now matches only the decaps' own
layers. The sign-off's router check passes the layout with them, before
and after the change, and they were not looked into further.

4. Timing
=========

The decaps have no Liberty view and no effect on timing beyond the M1 that
extraction sees beside the wires. The flow's final reports moved by a few
tenths of a ps: the partition's hold at FF from +4.6 to +4.7 ps, the top's
setup at SS from +36.5 to +36.2 ps in func and from +550.2 to +546.2 ps in
shift, and the top's clock arrivals by up to 0.3 ps. The sign-off's timing
groups were not run on B11 or C32.

5. Checks on bad inputs
=======================

Each check of the stage was seen to fail on a bad input, in scratch sessions
on the partition's routed layout (B11, or the ECO stage's database for the
fill list):

================================================ =============================================
Bad input                                        Result
================================================ =============================================
One filler cell deleted from the final layout    ``fill leaves 1 runs of free sites (0.015
                                                 um2), the first in row ROW_0 at site 54``
A ``DECAPx10`` moved two sites onto the          checker: 2 violations; 1 decap replaced by
neighbouring ``BUFx2``                           11 filler cells; checker: 0 violations
Fill cells without ``FILLERxp5``                 ``DPL-0002 Could not fill gap of 1 sites``
The checker's report cut after its first marker  ``read 1 of the checker's 2 markers``
================================================ =============================================

6. Not run
==========

The whole sign-off was not run on B11 and C32, only the groups in section
1, so their timing, power and IR figures rest on the flow's reports. The
drc check covered the windows that the sign-off draws by default (36 of 80
in the partition, 190 of 946 at the top), and no other draw was made. The
top's drc ran for 4,144 s.

Of the project's own checks, ``make pll-keepout``, ``lock-readers``,
``floorplan-targets`` and ``flat-timing`` were run on B11 and C32 and pass.
Flat timing reads setup +36.2 ps at SS and hold +4.7 ps at FF (R4: +37.4 and
+4.6 ps). The scan shift and reset simulations were not run on the new
netlists, and the hand-off folder was not rebuilt.
