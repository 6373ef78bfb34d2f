====================================
Spare-cell islands, runs B12 and C33
====================================

.. ===========================================================================
.. spares.rst  spare islands of both levels, their placement and check
.. ===========================================================================

1. Runs
=======

Release 1.2 placed no spare cell. Runs B12 (partition) and C33 (top) carry
islands of spare cells in their base layers, placed by the stage
``3_spares`` after global placement (``flow/common/spares.tcl``), with the
decap fill of ``runs/decap_fill.rst`` in their finish stages. The mix and
the rules are given in the specification, section 11. B12 and C33 are the
layouts of commit 38f45bd, which run R7 rebuilt from a clean checkout
(``runs/release_r7.rst``). The islands were first placed at commit d160357
(run R5), and the later changes of the top's flow came after the islands'
stage, so their places are the same.

The islands per level, as the flow prints them, are given below.

.. code-block:: text

    spares: 4875 row points, 4875 outside the keep-out, rows 1.08 to 70.74 um
    spares: 18 islands, 234 spare cells, 18 tie cells
    spares: 21470 row points, 21470 outside the keep-out, rows 76.95 to 136.89 um
    spares: 28 islands, 364 spare cells, 28 tie cells

2. Placement of the islands
===========================

Cells that the clock tree and repair add after this stage can stand
anywhere in the rows, so the islands cover the rows, not the cells of
global placement. The stage samples the rows (every um along every fourth
row, inside the spine at the top, memory halos included) and
``flow/common/spare_islands.py`` covers the points with as few island
sites as it finds. It tries lattices whose rows stand one reach apart or
spread evenly over the height, each at several phases, moves every lattice
point onto the nearest site outside the keep-out, drops islands that no
point needs, and adds one where a point is left over. Every point then
lies within the reach less 3 um of an island, and the 3 um are left for an
island's own width (about 2.5 um in three rows) and its moves in
legalization, which were at most 1.3 um in the first partition trial.

The first trials read the distances too long or too short:

- Cell positions of global placement as the points to cover left the
  memory clock buffers, which the tree adds next to the memories, 22.8 to
  25.1 um from the nearest spare (limit 20 um).
- Taking every fourth row segment in place of every fourth row skipped the
  rows between the two histogram memories: 24.5 to 25.0 um.
- A square diamond lattice gave 34 islands in the spine, which is 60 um
  high against a 27 um reach. Rows spread evenly over the height at a pitch
  of 19.4 um, with points 69 um apart in each row, need 28.

3. Check
========

``make spare-cells`` (``checks/spare_cells.py``) reads each level's final
DEF and measures, for every spare type, the largest distance (x plus y,
cell centre to cell centre) from a logic cell to the nearest spare of that
type. It also checks that the spares are 1 to 2% of the placed cells, that
every spare input is driven by a tie cell, that every spare output is open
and that no spare stands in a memory, the PLL or its halo, a partition or
outside the spine. On release 1.2's layouts (R4) it fails every item but
the keep-out, and it fails on a copy of B12 without the XOR2 spares (fault
``spare-type``). The readings on B12 and C33 are given in the following
table.

========= =================== ========== ============ ========== ============
Type      Cell                Partition  Largest (um) Top        Largest (um)
========= =================== ========== ============ ========== ============
inv2      INVx2               18         17.09        28         27.19
inv4      INVx4               18         16.98        28         27.19
buf2      BUFx2               18         17.15        28         27.49
buf4      BUFx4               18         17.47        28         27.22
nand2     NAND2x1             18         17.17        28         27.46
nor2      NOR2x1              18         17.33        28         27.40
aoi22     AOI22x1             18         17.17        28         27.05
oai22     OAI22x1             18         16.96        28         27.19
xor2      XOR2x2              18         17.25        28         27.16
ao22      AO22x1              18         17.15        28         27.11
dff       SDFHx1              18         17.31        28         27.22
tiehi     TIEHIx1             18         17.33        28         27.11
tielo     TIELOx1             18         17.42        28         27.24
Limit                                    20                      30
========= =================== ========== ============ ========== ============

The partition holds 234 spares and 18 input ties, 1.48% and 0.11% of its
15,818 placed cells, and the top 364 spares and 28 input ties, 1.92% and
0.15% of its 18,937. A session on the final databases read every spare gate
and tie cell as do-not-touch (234 of 234 in the partition, 364 of 364 at
the top) and no spare flop as such.

4. Findings on the way
======================

- The flop's clock pin has the clock use in the cell's LEF, so the first
  stage, which tied only signal inputs, left it open. The stage now ties
  clock inputs too, and the check reads every input.
- The top's ``clk_scan`` tree step puts back the master and place of every
  cell that the tree builder moved. It called ``swapMaster`` also where the
  master had not changed, which fails on a do-not-touch cell (ODB-0368 on
  ``spare_i00_buf4``). It now swaps only a changed master.
- On the first top layout with islands, setup repair removed 633 buffers
  of timing-driven placement, two of them at ``trk_last`` and
  ``trk_valid``, which ``buffer_ports`` had taken as their port buffers.
  The sign-off's ``electrical`` check failed on it (``port_buffers: 2 ports
  meet logic with no buffer or pad between``). The placement stage now
  runs ``buffer_ports`` again after setup repair, which inserted the two.
  Which draws of placement remove buffers at ports is not predictable
  (``runs/top_backend.rst``, section 7), so the step stays.

5. Sign-off on the islands
==========================

Before the decap fill, a layout of the partition with 21 islands passed
the whole sign-off (SIGNOFF PASS, 29 passed, in
``build/signoff/spare_sector``), so no entry of the sign-off's
configuration is needed for the spares. Structure, equiv and rtl accept
the tied gates with open outputs and the spare flop with its clock tied
low, and ``constrained`` passes. At the top, a layout
with 28 islands passed the same groups but drc and the function checks,
after the port-buffer fix. The timing of the levels with islands is that
of run R5.
