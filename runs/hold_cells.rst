=================================================
Hold cells by class, runs C12, B8/C13 and B9/C16
=================================================

.. ===========================================================================
.. hold_cells.rst  what the hold cells pad, why, and what changed
.. ===========================================================================

1. Method
=========

``make hold-cells-sector`` and ``make hold-cells-top``
(``flow/common/hold_cells.tcl``) read a routed level with its extracted
parasitics at SS and at FF, one corner a session, and follow each hold
cell (an instance named ``hold*`` by the repair) through its chain of hold
cells to the pins at both ends. The class comes from those pins:

- shift: the chain ends on a scan input (SI); "same leaf" when the
  launching and capturing flops hang on one clock leaf net, "across
  leaves" otherwise;
- data: a register's data input;
- memory: a register file pin;
- boundary: an input port at the start or an output port at the end;
- enable: a clock gate's enable;
- other: anything else (a lockup latch, a port buffer's net).

For each cell the script reads the hold slack through its output in
``func``, in ``shift``, and for the partition in ``shift`` with ``clk_ring``
up to 80 ps late (the window of the specification, section 5). A chain pads
one path: the estimate of removable cells takes the largest cells of each
chain whose delays together stay within the path's worst slack less 10 ps.
The estimate ignores the load that a removed cell leaves to its driver, so
it is an upper bound, not a result.

All readings below are at FF with the timing aim off (the sign-off's plain
reading of the tables, ``runs/correlation.rst``). Run C12 is the layout of
commit 6a678d2 (its partition is B7's), read again with the new reading;
B8 and C13 are the layouts of this change.

2. Partition
============

======================== ======= ======= ====== ======= =============================================
Class                    C12     of them B8     of them Cause in C12, and the fix
                                 remov.         remov.
======================== ======= ======= ====== ======= =============================================
shift, across leaves     2,160   1,853   63     27      chains stitched by location before the tree:
                                                        2,487 joins between leaves; reordered by leaf
                                                        after the tree, 257 joins
shift, same leaf         14      8       0      0       none needed: unpadded, such paths kept
                                                        +10.8 ps at FF in B7's sign-off
data                     1,298   1,263   318    271     padded on placement wires under the aim's
                                                        early-edge coupling (up to -10 ps a wire);
                                                        now on global routes, plain reading. B8 keeps
                                                        19 for the clk to clk_ring window in shift
memory                   106     65      9      0       as data; the memories' 54 ps hold is real
other                    122     115     21     18      as data
boundary                 24      24      24     18      as data; scan_in and ring inputs are timed
                                                        from the pin (min 0 ps), so they need the
                                                        tree's insertion delay at SS
enable                   6       3       0      0       as data
total                    3,730   3,331   435    334
======================== ======= ======= ====== ======= =============================================

Placed cells 19,539 (B7) and 16,001 (B8); cell area 2,895 and 2,648 um2;
utilization 49.7% placed and 54.2% routed (B7), 49.6% and 50.5% (B8);
power 25.6 and 25.5 mW. Hold met at every corner in both modes in B8's
sign-off: +8.8 ps at FF, +24.9 ps at SS.

The 334 cells that the estimate still finds removable in B8 were added by
the repair on global-route parasitics in the session that holds the slow
and the fast corner together; the extracted routes read them with more
slack. Why the two readings of these paths differ was not found. An ECO on
the routed database that takes them out was not written.

3. Top
======

The top's own 826 hold cells (C13) against 1,517 (C12), at FF:

======================== ======= ======= ====== =======
Class                    C12     of them C13    of them
                                 remov.         remov.
======================== ======= ======= ====== =======
shift, across leaves     410     224     219    124
shift, same leaf         134     126     41     38
data                     805     538     409    206
memory                   70      70      48     48
other                    53      41      60     13
boundary                 45      41      49     42
total                    1,517   1,040   826    471
======================== ======= ======= ====== =======

The fall comes from the timing aim alone: the top's stages are unchanged
and still repair hold on placement wires (the tree stage at SS, then one FF
pass a mode), and its chain is not reordered by leaf. Both steps of the
partition would apply to the top in the same way; they were not carried
over in this change, and the estimate says that about 470 of the 826 could
go.

The rest of the top's growth from 11,045 synthesized cells to 19,073
placed is not hold: 6,685 ``rebuffer`` cells come from the timing-driven
global placement, whose repair of slew, load and fanout limits buffers the
spine's long wires to the partitions (its log: +578 um2, +30.5% of the
placed area); then 222 clock buffers, 142 port buffers, 79 tie cells and
109 cells of later repairs. Whether fewer of the placement buffers would
do was not examined.

4. The repair's own padding, and the top's stages (B9, C14 to C16)
===================================================================

Cause. The hold repair of the placement tool, by default, pads ends that
already meet the hold margin as well, to keep slack in hand; only with
``-hold_missed_only`` does it stop at the ends that miss. Its iteration
table shows it: on the top's first trial of hold on global routes (C14, FF,
``func``, from the same database) it reached a worst slack of +16.7 ps and
no failing end after 536 buffers and went on to 959, and on the ring input
``ring_in`` it left 170 ps of slack where 5 ps was asked. With
``-hold_missed_only`` the same pass added 277. In the partition, whose
stages did not otherwise change, the global-route repair added 66 cells
where it had added 435 (B8): the default padding, not the wires, is where
most of the cells that the estimate above called removable in B8 came
from. At the top both causes applied. Both levels now pass ``-hold_missed_only`` to
every hold repair (``flow/pvf_sector/route.tcl``, ``modes.tcl``,
``eco.tcl``, ``flow/pvf_top/hold.tcl``).

The top's stages now follow the partition's:

- the spine's chain is reordered by clock leaf after the tree
  (``flow/common/scan_restitch.tcl`` from ``flow/pvf_top/cts.tcl``): leaf
  crossings 1,002 before and 112 after, 221 chain buffers removed;
- the tree stages repair setup only; hold is repaired on global routes in
  four sessions of one corner and one mode each (``flow/pvf_top/hold.tcl``:
  FF ``func``, FF shift, SS ``func``, SS shift), each routing globally
  first, with the platform's delay cells (``HB1`` to ``HB4``) allowed as in
  the partition. In C16 the FF passes added 128 and 95 cells and the SS
  passes none.

Counts at FF on the routed layouts of B9 and C16 (the layouts of run R2,
which rebuilt them exactly), against B8 and C13, by the method of section 1:

======================== ====== ======= ====== ======= ====== ======= ====== =======
Class                    B8     of them B9     of them C13    of them C16    of them
                                remov.         remov.         remov.         remov.
======================== ====== ======= ====== ======= ====== ======= ====== =======
shift, across leaves     63     27      5      0       219    124     14     1
shift, same leaf         0      0       0      0       41     38      0      0
data                     318    271     25     0       409    206     144    49
memory                   9      0       1      0       48     48      0      0
other                    21     18      23     18      60     13      71     43
boundary                 24     18      12     9       49     42      12     12
enable                   0      0       0      0       0      0       0      0
total                    435    334     66     27      826    471     241    105
======================== ====== ======= ====== ======= ====== ======= ====== =======

The partition keeps 66 hold cells and the top 241, 769 on the die against
4,306 (B8 and C13) and 31,357 (C12). By the domains at the two ends of
each chain (the report's ``domains`` and ``needed_by`` columns):

- partition: 25 on data paths into ``clk_ring`` registers, 22 of them
  needed only for the shift window in which ``clk_ring`` arrives up to 80 ps
  late; 23 in front of logic gates (class other), 18 of them on paths from
  ``clk_ring`` registers; 12 on inputs timed from the pin; 5 on scan joints
  between leaves; 1 on a memory pin;
- top: 97 on data paths into ``clk`` registers and 47 into ``clk_ring``
  registers; 71 in front of logic gates, among them 25 on the PLL's
  ``lock`` output before the first stage of its ``clk`` synchronizer, which
  the constraints time as a synchronous path from ``clk_ref`` (about 300 ps
  to pad at FF), and three chains of eight delay cells on the ring inputs,
  which are timed from their pins at 0 ps and need the ring tree's whole
  insertion delay; 12 on boundary paths, among them the spine chain's
  ``scan_in[8]``; 14 on scan joints.

The estimate's 105 removable cells at the top are mostly in such port
chains: on the three ring inputs the chains of eight delay cells read 74 to
87 ps of slack at FF on the extracted routes, where the global-route
estimate of the repair read 14 ps; the estimate ignores the load that a
removed cell leaves to its driver, and was not turned into an ECO.

Placed cells and utilization (R2's sign-off): partition 15,632 (16,001 in
B8), cell area 2,626 um2 (2,648), 50.2% routed utilization (50.5%); top
17,813 (19,073), cell area 2,595 um2 (2,667). Power 212.3 mW at the top
(212.3) and 25.53 mW a partition (25.53).

Hold stays met everywhere (R2): partition +4.2 ps at FF and +24.9 ps at SS
in both modes; top +7.1 ps at FF and +22.0 ps at SS; flat timing of
both levels +5.1 ps (``func``) and +4.8 ps (shift) at FF, +22.2 and +13.6 ps
at SS. The margins are smaller than in B8 and C13 (+8.8, +4.9 and +9.4 ps at
FF), because the repair no longer adds slack that is not asked for; the
repair's margin is 5 ps over the specification's 8 ps hold uncertainty and
5% OCV.

Worst ten hold paths at FF, partition (R2's sign-off, the same in both
modes): all ten are scan joints, a flop's QN straight into the next flop's
SI with no hold cell, where the chain passes from one leaf to another. Six
cross between clock-gating groups: from the ring's coefficient banks to the
weight engine (``u_ring.wgt_coef[326]`` to ``l2_mac[1].result[3]``,
+4.2 ps, then +5.5 to +7.6 ps), the association engine's score into the
ring's ``asc_coef`` bank (+6.1 ps) and a ring status synchronizer into the
update bits (+6.9 ps); four go from update bits into configuration bits
(+10.2 to +11.7 ps). The flow read the worst hold at 5.5 ps on global
routes and 5.1 ps on its extraction; the sign-off reads 4.2 ps.

Top: the same kind, scan joints where the reordered chain passes from one
leaf to another, +7.1 to +9.8 ps on the ``clk`` tree and +14.5 to +21.2 ps
in the ring segment (``runs/top_backend.rst``, section 5).

5. Release 1.2 layouts (B10, C20)
=================================

The outline of B10, the die of C20 and the lock constraint changed the
hold cells as the following table gives, at FF on the routed layouts of
run R4 by the method of section 1, against B9 and C16 (run R2).

======================== ====== ======= ====== ======= ====== ======= ====== =======
Class                    B9     of them B10    of them C16    of them C20    of them
                                remov.         remov.         remov.         remov.
======================== ====== ======= ====== ======= ====== ======= ====== =======
shift, across leaves     5      0       8      0       14     1       14     1
shift, same leaf         0      0       0      0       0      0       0      0
data                     25     0       29     0       144    49      166    86
memory                   1      0       0      0       0      0       0      0
other                    23     18      22     18      71     43      71     50
boundary                 12     9       14     10      12     12      13     13
enable                   0      0       0      0       0      0       0      0
total                    66     27      73     28      241    105     264    150
======================== ====== ======= ====== ======= ====== ======= ====== =======

The 25 cells on the PLL's ``lock`` are gone: the constraints take ``lock``
as an asynchronous level (specification, section 4), and its net reaches
the two first stages through one placement buffer (``lock-readers``
check). In C16 those 25 were 8 cells in front of the AND gate ahead of
the synchronizers (class other) and 17 behind it (class data), so C16
without them had 63 cells in class other and 127 in class data. C20 has
71 and 166 (121 into ``clk`` registers, 45 into ``clk_ring`` registers,
against 80 and 47). The top's
``clk`` tree of C20 has 165 leaf buffers against 114 in C16, built on the
new die after a placement whose first setup repair saw 80 failing ends
where C16's saw one. Both follow the placement, which differs from draw to
draw: on C16's placement the stages and constraints of 1.2 leave 226 hold
cells, and other placement draws of both releases give 221 to 294
(``runs/top_backend.rst``, section 7). The sort reads no shift slack at the
top, because the functional constraints stop ``clk_scan`` in the same
session, so the top's removable counts in this document rest on ``func``
alone.
The estimate's 150 removable cells were not turned into an ECO. The
partition has seven more cells than B9, most on data paths into
``clk_ring`` registers for the shift window; its ring tree is about 35 ps
deeper in B10.

6. Release 1.3 layouts (B12, C33)
=================================

The sort now reads each mode but ``func`` in a session of its own, which
writes its slacks for the session of ``func`` (``HOLD_MODE_ONLY``,
``HOLD_SLACK_DIR``), so the top's ``shift`` slack is read at last. The
partition's figures are the same with either reading. The classes at FF on
the layouts of release 1.3 (spare islands, decap fill, the top's repair on
extracted routes) are given in the following table, against C20 read the
old way.

======================== ====== ======= ====== ======= ====== ======= ====== =======
Class                    B10    of them B12    of them C20    of them C33    of them
                                remov.         remov.         remov.         remov.
======================== ====== ======= ====== ======= ====== ======= ====== =======
shift, across leaves     8      0       7      0       14     1       20     11
shift, same leaf         0      0       0      0       0      0       27     25
data                     29     0       27     1       166    86      294    150
memory                   0      0       13     0       0      0       0      0
other                    22     18      22     18      71     50      88     66
boundary                 14     10      12     3       13     13      42     23
total                    73     28      81     22      264    150     471    275
======================== ====== ======= ====== ======= ====== ======= ====== =======

The top's rise follows its placement draw: before its repair on global
routes, 128 ends missed hold at FF in ``func`` against 53 in C20, 79 of
them outputs of ``u_sector_5`` and ``u_sector_1`` into the summing and
merge registers, whose ``clk`` branch comes late in this draw
(``runs/top_backend.rst``, section 8). The repair on extracted routes adds
59 more: 8 for the end that failed in run R5 and 51 from the extra hold
that it gives the registers behind the input ports. That extra applies to
every path into those registers, so it also padded scan paths into them
(the 27 same-leaf and some of the across-leaf shift cells), which the
sort reads as removable. The partition's 13 memory cells pad register file
pins in B12, which needed none in B10. No ECO removes the cells that the
estimate reads as removable.
