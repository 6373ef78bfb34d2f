=========================================
Partition back end, runs B1 to B7
=========================================

.. ===========================================================================
.. sector_backend.rst  clock trees, routing and the first sign-off runs
.. ===========================================================================

1. Runs
=======

Setup is at SS and hold at FF, as the sign-off reads them, except in B1 and
B2, which stopped inside the flow. The figures are given in the following
table.

===== ================= ========= ========= ========= ===== ================= ==========================================
Run   Stage             Setup     Hold      Overflow  DRC   Cells / util      Result
===== ================= ========= ========= ========= ===== ================= ==========================================
B1    clock tree        +28.9 ps  -16.4 ps  --        --    --                hold repair stopped after 2,538 buffers
B2    detailed route    --        --        0         --    --                199 memory pins without access
B3    whole sign-off    +146.0 ps +11.0 ps  0         0     19,881 / 58.1%    FAIL: stale rows, latch, crossing, IR
B4    sign-off --only   +132.8 ps +10.9 ps  0         0     --                IR 0.417%, two slew misses
B5    whole sign-off    +132.8 ps +13.2 ps  0         0     19,394 / 56.4%    OPEN on the record only
B6    whole sign-off    +132.8 ps +13.2 ps  0         0     19,394 / 56.4%    PASS
B7    whole sign-off    +138.3 ps +10.8 ps  0         0     19,539 / 54.2%    PASS, new outline 96.12 x 74.52 um
===== ================= ========= ========= ========= ===== ================= ==========================================

2. Cause and fix
================

In B1 the memory data pins missed hold by up to 74.6 ps, because the
memories' 54 ps hold requirement met a write clock that arrived at 149 ps
behind two 25 fF clock pins on one leaf. Each memory now hangs on a buffer
of its own two levels above the register leaves, the buffer count is capped
at 25% and the hold margin is 5 ps.

In B2 the router found no access point on 199 pins of the feature memory,
because its origin (y 38.070 um) lay off the 48 nm M4 track grid. The macro
script snaps each memory to the grid (38.064 um).

B3 failed mostly on pending rows that no longer applied. The real misses
were the lockup latch (now allowed with its reason), the scan output timed
on the ring clock (a static crossing in shift), and power and IR, because
the workload ran ``clk_ring`` at 4 ns. An ``--only`` rerun then read an IR
drop of 1.232% on VDD and 1.162% on VSS at ``u_hist_ram_1``. Memory-grid
straps of 1.08 um on M5 brought it to 0.417% (B4). Freeing the delay cells
for hold cut the hold buffers of the tree stage from 4,024 to 2,905, and
the ECO stage now repairs slew and load, which cleared two delay-cell
outputs at 476.8 ps against 320 ps.

B5 passed every check but the record: 132.8 ps setup at SS, 13.2 ps hold at
FF, skew 32.2 ps, port skew 13.9 ps, no router, DRC or LVS fault, 25.6 mW of
which 23.9 mW is the memories' typical-only figure (an estimate), and 0.417%
IR drop against the partition's 1%.

B6 repeated B5 with its figures recorded, and passed whole (commit
22f1c12). Its partition was routed at 56.4% of the core against the 52%
target. Of its 3,771 hold cells, 1,896 end on scan inputs (SI) and 1,210 on
register data inputs, and many keep 30 to 40 ps of slack after routing,
because the tree stage pads them on placement wires.

B7 (commit 0d0971e, repeated with the same figures by ``make signoff``
from a clean checkout at a24f529, and again in run C12 at 6a678d2) took three changes. The outline grew to
96.12 x 74.52 um, a core of 6,799 um2, so that the partition stands at
49.7% after placement and 54.2% routed. The views are written without the
constant on ``scan_in``, so that they carry the scan input arcs (hold
-74 ps to ``clk`` at FF on ``scan_in[0]``), which the top needs in shift.
The shift hold repair allows for ``clk_ring`` reaching its pin up to 80 ps
after ``clk`` (specification, section 5), which flat timing had shown
missing by up to 23 ps on the ring status synchronizers; the shift pass
added 61 hold cells. The run passed whole with 138.3 ps of setup at SS and
10.8 ps of hold at FF, IR drop 0.86% against 1% and 25.6 mW. The IR drop
doubled from B6's 0.42%. The sign-off's voltage map of the repeat in C12
puts the worst cells on both rails at the west end of the row segments in
the 19.5 um channel between the two histogram memories (x 45.0 um, y 32.1
um), where a BUFx6f memory clock buffer sits, and a second low spot at the
east end (x 63.7 um), where another one sits. The core grid's M5 strap
nearest the west end is cut by the memory grid's halo, so the 18 nm M1 and
M2 rails carry the buffer's current 5.2 um from the next strap (x 50.2 um),
and the voltage along that stub falls linearly, by about 1 mV a micrometre.
B6's voltage map was not kept, so the two outlines were not compared there.
An M5 strap or rail connection at each end of the channel, or a keep-out
for clock buffers beside the memory halos, would remove the stub; neither
was tried, since the check passes.

3. Not met or not checked
=========================

The over-padded hold cells of B6 are still there in B7; a later repair on
routed wires could take some of them out. In B7 the clk tree arrives at
163, 119 and 95 ps (SS, TT, FF) against the specification's 180, 130 and
100 ps, and ``clk_ring`` at 188, 137 and 110 ps, 7 to 10 ps later than the
targets. The sign-off's rtl check rests 369 of 12,674 compare points on
random cycles, and the DRC deck covered 36 of 80 windows.
