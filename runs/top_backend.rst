================================
Top back end, runs C1 to C5
================================

.. ===========================================================================
.. top_backend.rst  scan chain, clock trees, routing and sign-off of the top
.. ===========================================================================

1. Runs
=======

The figures are setup at SS in ``func`` unless the table says otherwise;
C5 gives the sign-off's figures, with hold at FF. They are given in the
following table.

===== ============ ============ ============================================== =================================================
Run   Stage        Worst slack  Cause                                          Fix
===== ============ ============ ============================================== =================================================
C1    clock tree   -78 ps       forwarded clocks 314 and 414 ps off the mean;  gates beside their ports on the balancing tree
                                placed abstract's 440 fF clock pin             net; routed partition views
C2    clock tree   -148 ps      the shift tree resized 282 functional tree     masters and places of the functional trees
                                cells, and the mean fell from 766 to 510 ps    restored after it
C3    clock tree   -29.7 ps     ingress registers about 200 um from their pins port registers held in 15 um edge strips
C4    sign-off     -166 ps      hold padding of both modes on the ring inputs; route-stage hold margin, buffered scan ports,
                   (shift)      unbuffered scan ports (0.604 ns slew); 10 um   three 2 um M9 fingers a bump, workload ring at
                                M9 pads (M9.W.5, 21 markers); no power figure  20 ns
C5    sign-off     +170 ps      --                                             --
===== ============ ============ ============================================== =================================================

2. Result
=========

C5 was a whole sign-off run that was cut off in its DRC step; every check
that it finished passed except ``levels`` and ``record``. It timed 170 ps of
setup at SS and 1.5 ps of hold at FF, with TNS 0 in both modes. The FF hold path runs from ``u_vertex_find.vertex_word[46]`` to the
east score lane, and the flow repairs hold at SS only, so the margin there
is thin. The clk tree inserts 519 ps at SS with 17.5 ps of skew, and the
partition clock pins lead the spine registers by 142 to 150 ps. Port
register skew is 11.0 ps at SS. Routing had no overflow and no router
fault, and no signal wire lies on M1 to M6 over the PLL and its halo.

IR drop was 1.975% on VDD (at ``u_sector_0``), 1.76% on VSS and 0.40% on
VDDA, against 2% for each. Power was 212.7 mW at TT, of which the eight
partitions take 25.6 mW each. LVS found no open or short in 21,827 nets.

3. Not met or not checked
=========================

Hold is repaired at SS only. The equivalence proof leaves 285 compare
points to random simulation. VDD has little IR margin.
