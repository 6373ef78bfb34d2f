=========================================
Partition back end, runs B1 to B5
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

3. Not met or not checked
=========================

The routed partition is 56.4% full against the 52% target, because about
3,730 hold buffers were added after placement (52.2% there). The clk tree
arrives at 149.3, 110.1 and 89.6 ps (SS, TT, FF) against the specification's
180, 130 and 100 ps, and ``clk_ring`` 10 to 12 ps later than the targets.
The sign-off's rtl check rests 370 of 12,674 compare points on random
cycles, and the DRC deck covered 36 of 80 windows.
