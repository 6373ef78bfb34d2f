===============================
Top placement, runs T0 and T1
===============================

.. ===========================================================================
.. top_place.rst  die outline, routing past the PLL and placement at SS
.. ===========================================================================

1. Runs
=======

Both runs timed the placed top at SS with 5% derates and 28 ps of setup
uncertainty, with the partition's placed abstract and ideal clocks. The
figures are given in the following table.

===== ================= ========= ===== ========= ========== ======== ==================================
Run   Die (um)          WNS (ps)  TNS   Hold (ps) Overflow   Cells    Change
===== ================= ========= ===== ========= ========== ======== ==================================
T0    480.654 x 243.0   -172      --    --        --         --       stand-in partition, early RTL
T1    416.718 x 216.0   +28.9     0     +15.0     0          17,098   real partition abstract, RTL fixed
===== ================= ========= ===== ========= ========== ======== ==================================

2. Cause and fix
================

T0 missed by 172 ps in the vertex finder's kernel products and by 93 ps in
the east half sum. The RTL split each kernel product into two 8 x 9 halves,
added in the following sum stage, and T1 met the clock. Its closest path
runs from the kernel shadow bank into the first product register.

The die follows from the partition outline: 2 x 5 um edge, 4 x 94.176 um of
partitions and 3 x 10 um of channels give 416.718 um, and 2 x (19 + 270)
rows of partitions and edge plus a 222-row spine (59.94 um) give 216.0 um.
The PLL's keep-out on M1 to M6 is 40 um tall, which leaves about 10 um of
spine above and below it. 231 nets cross the PLL's centre line, and the
trial global route put them on M2 (86 wires on 502 tracks), M4 (134 on 404)
and M6 (71 on 303) with no overflow. A 50 um spine would fill M4 to about
85%.

A first stitch of the spine's scan chain in one strip sorted by y gave 860
nets across the PLL and 447 wires on 405 M4 tracks. Twenty strips with the
clock muxes as tree roots gave 287 nets and no overflow, so the chain stays
unstitched until the shared stitch script takes a strip count.

3. Not checked
==============

The spine's scan chain is not stitched, no clock tree was built, and the
routing past the PLL rests on the trial global route only.
