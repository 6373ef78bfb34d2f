=====================================
Partition placement, runs S1 to S5
=====================================

.. ===========================================================================
.. sector_place.rst  partition outline and placement at SS
.. ===========================================================================

1. Runs
=======

Every run timed the placed partition at SS with 5% derates and 28 ps of
setup uncertainty, at four threads. The figures are given in the following
table (setup in the ``func`` mode; hold with ideal clocks).

===== =============== ========= ===== ========= ======= ======== ====================================
Run   Outline (um)    WNS (ps)  TNS   Hold (ps) Util    Cells    Change
===== =============== ========= ===== ========= ======= ======== ====================================
S1    89.64 x 69.12   +32.9     0     +13.4     48.6%   12,276   first outline, N_MAC 8
S2    86.40 x 67.23   +47.9     0     +21.5     52.0%   12,281   outline from the measured growth
S3    86.40 x 67.23   +62.3     0     +1.7      54.3%   12,559   narrow cells barred at layout
S4    86.40 x 67.23   +26.1     0     -20.5     61.7%   15,421   N_MAC 12 in the old outline
S5    94.176 x 72.90  +35.7     0     +4.6      52.2%   15,406   outline re-derived for N_MAC 12
===== =============== ========= ===== ========= ======= ======== ====================================

2. Cause and fix
================

S1 sized the core for 10% of repair growth, which did not come. Placement
and repair added 3.2% (173 port buffers, 70 tie buffers and resizing), and
the scan swap 13.3%, so S2 shrank the outline to 52%.

Repair in S2 used 3,988 of the platform's narrow cells (``*xp*``), which the
synthesis already bars. Barring them at layout too cost about 3% of area and
gained 14 ps (S3).

The engine size moved to 12 multipliers after the first synthesis (14,425
cells against 11,668), so S4 overfilled the old outline to 61.7%. S5
re-derived it: 2,220.8 um2 of synthesized cells, 295.3 um2 for the scan swap
(4,051 flops), 3.2% repair growth, 749.1 um2 of memories and 0.6% of taps
give a core of about 6,510 um2 at 52%.

The worst path of S5 runs from ``u_weight_engine.product_phase[1]`` to a
layer-1 partial sum through eight full-adder stages (818 ps), so no RTL
change is needed at this stage. Global-route estimated slack was +45.5 ps,
and SLVT cells were 21.0% of the total.

3. Not checked
==============

The clock tree, hold repair and routing were not run. Hold is given with
ideal clocks only.
