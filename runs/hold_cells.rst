=========================================
Hold cells by class, runs C12 and B8/C13
=========================================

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
