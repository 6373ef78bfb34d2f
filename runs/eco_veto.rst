==============================================
Distance limit veto in metal only, run M6
==============================================

.. ===========================================================================
.. eco_veto.rst  the release 1.3.1 change on release 1.3's partition
.. ===========================================================================

1. Change
=========

Release 1.3.1 clears a score lane's flag when the track's distance input is
at its limit, ``d = 127`` (specification section 12). The RTL patch
``eco/pvf_sector_rtl.patch`` adds 27 lines and changes 3 in three files
(``pvf_sector.v``, ``sector_assoc_engine.v``, ``sector_score_out.v``):
``at_limit = &features_held[30:24]``, a six-stage pipeline
``limit_pipe[6:1]`` on ``clk``, the output ``score_veto`` and the flag term
``& ~in_veto``. The held distance stays from one issue to the next, at
least three clocks, so six stages are the fewest that reach the clock in
which the score register is read (nine clocks after the issue). Seven or
eight stages give the same function, because the stages then read the
same track; fewer miss it.

The patched RTL, synthesized with release 1.3's script, constraints and
cell lists (``make synth-sector-eco``), has 14,401 cells with 4,057
registers and 2,221.8 um2, against release 1.3's 14,471 cells with 4,051
registers. Synthesis of the unpatched RTL gives release 1.3's netlist bit
for bit, so the difference comes from the patch. This netlist is the
reference of the ECO's sign-off (``files.synth``).

2. Patch
========

``eco/pvf_sector_metal.eco`` holds 107 statements on release 1.3's routed
partition (``build/pvf_sector/8_final.odb``, run R7), run by ``make
metal-eco`` into ``build/eco/pvf_sector``. Each group names the RTL signal
that its new net carries. The held distance reaches the spares as the QN
nets of ``features_held[24]`` to ``[30]``, so the detection of
``d = 127`` is a NOR of seven inverted bits. The spares used are given in
the following table, by island.

====== ============ ==================================================== ===============================
Island Place (um)   Spares                                               Function
====== ============ ==================================================== ===============================
13     61.6, 52.9   nor2, oai22, tiehi, nand2, dff, inv2                 bits 24 to 27 of the held
                                                                         distance, ``limit_pipe[1]``
12     59.7, 52.9   nor2, inv2, nand2, oai22, tiehi, dff, inv4           bits 28 to 30, ``at_limit``,
                                                                         ``limit_pipe[2]``
08     45.1, 35.6   dff, inv2                                            ``limit_pipe[3]``
05     61.2, 19.4   dff, inv2                                            ``limit_pipe[4]``
06     93.3, 19.4   dff, inv2                                            ``limit_pipe[5]``
02     77.3,  2.2   dff, inv2, nand2, ao22                               ``limit_pipe[6]``, ``score_veto``
                                                                         and the flag's next state
====== ============ ==================================================== ===============================

In all, 23 spares: six flops, fifteen gates and two tie-high cells (the
OAI22 spares serve as NOR2 gates with B1 high). Every new register's D
comes through an inverter of its island from the previous stage's QN, so
that each holds the RTL register's true value. The flag register
``u_score_out.score_data[0]`` takes its old next state (``_10193_``) gated
by ``~(in_valid & score_veto)`` (``_10177_`` is ``in_valid``), so it still
holds when ``in_valid`` is low. The islands lie on the path from the held
distance (about 59, 42 um) to the flag register (81.4, 5.9 um). Island 09,
between them, was passed over because its nearest ``clk`` leaf is 12 um
away, among the datapath's gated leaves.

The new registers and their scan links are given in the following table.
Each joins the ``clk`` leaf nearest its island and goes between two chain
flops of that leaf, with the scan enable net of that link.

================== ============== ===================== =====================================================
Register           Spare          Clock leaf            Chain link
================== ============== ===================== =====================================================
``limit_pipe[1]``  spare_i13_dff  clknet_leaf_33_clk    ``product_valid`` -> limit_pipe[1]
``limit_pipe[2]``  spare_i12_dff  clknet_leaf_33_clk    limit_pipe[1] -> ``product_phase[0]``
``limit_pipe[3]``  spare_i08_dff  clknet_leaf_15_clk    ``buffer_word[13]`` -> limit_pipe[3] -> ``buffer_word[15]``
``limit_pipe[4]``  spare_i05_dff  clknet_leaf_37_clk    ``hold_1_valid`` -> limit_pipe[4] -> ``x_valid``
``limit_pipe[5]``  spare_i06_dff  clknet_leaf_32_clk    ``score[6]`` -> limit_pipe[5] -> ``score[5]``
``limit_pipe[6]``  spare_i02_dff  clknet_leaf_35_clk    ``u_score_out.score_valid`` -> limit_pipe[6] ->
                                                        ``vtx_valid_q``
================== ============== ===================== =====================================================

3. Round
========

The stage's log:

.. code-block:: text

   metal_eco: 107 statements, 53 nets touched: _02641_ _03616_ ... spare_i13_low
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   metal_eco: cells 38361 before and 38361 after

The 53 nets are the 23 new ones, the tie nets of the six islands, the QN
nets of the held distance, the five clock leaves, the five scan enable
nets and the links that the change cuts or joins. The router moved the
wires of one other net (``_12802_``). The sign-off's frozen check reads
cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 54. The two cells read as added are the tie-high spares of
islands 12 and 13: release 1.3's netlist lists an unused tie cell with no
pin, since its output is open, and the check counts a cell by its
connections. Both stand in their places, and base_layers passes.

4. Timing
=========

``make eco-timing`` times release 1.3's partition and the patched one at
SS and FF in both modes, each corner and mode in a session of its own, with
the flow's timer on the round's extracted wires. Its reach and its
figures differ slightly from the sign-off's (the worst hold at FF reads
2.47 ps against the sign-off's 0.05 ps on the same layout), so the
sign-off's own slack check judges the change. The worst ends and the
veto's path are given in the following table, in ps.

=============================================== ============ ============ ============ ============
End                                             Setup SS     Hold SS      Hold FF      Hold FF
                                                func         func/shift   func         shift
=============================================== ============ ============ ============ ============
Worst of the partition, before                  60.89        16.11        2.47         2.47
Worst of the partition, after                   60.89        16.08        2.46         2.46
``at_limit`` into ``limit_pipe[1]`` (i13 D)     654.78       95.62        46.15        46.15
``limit_pipe[1]`` to ``[2]`` (i12 D)            738.65       88.69        36.78        36.78
``limit_pipe[2]`` to ``[3]`` (i08 D)            699.67       88.57        35.49        35.49
``limit_pipe[3]`` to ``[4]`` (i05 D)            702.48       84.96        36.64        36.64
``limit_pipe[4]`` to ``[5]`` (i06 D)            708.71       98.36        43.41        43.41
``limit_pipe[5]`` to ``[6]`` (i02 D)            712.84       96.65        40.63        40.63
Flag register D (441.33 / 99.69 / 44.59 before) 383.68       126.26       53.44        53.44
=============================================== ============ ============ ============ ============

Shift setup is over 9,450 ps on every end of the change. The new scan
links read at least 24.3 ps of hold at FF (``spare_i02_dff/SI``), and the
link into ``product_phase[0]``, now from ``limit_pipe[2]``, fell from 69.9
to 34.3 ps. The setup paths through the held distance's QN nets, which
also feed the distance multipliers, lost at most 27.4 ps at SS
(``features_held[25]`` scan input, 694.1 to 666.6 ps). The worst setup of
the distance multipliers' ends went from 63.53 to 64.05 ps.

Hold on the joined clock leaves is given in the following table, at FF in
both modes (shift reads the same), as the worst of each leaf's sinks before
and after and the largest loss of any one sink.

====================== ===== ================ ========================================================
Leaf                   Cells Worst (ps)       Largest loss (ps)
====================== ===== ================ ========================================================
clknet_leaf_15_clk     19    14.48 -> 14.39   0.40 at ``buffer_word[27]/SI``
clknet_leaf_32_clk     13    22.79 -> 21.93   1.00 at ``pipe_index[8][3]/D``
clknet_leaf_33_clk     5     21.53 -> 19.10   35.56 at ``product_phase[0]/SI`` (the new link)
clknet_leaf_35_clk     18    19.65 -> 19.35   0.72 at ``vtx_valid_q/D``
clknet_leaf_37_clk     15    21.70 -> 21.12   5.10 at ``x_valid/SI`` (the new link)
====================== ===== ================ ========================================================

Through ``_12802_``, the net that the router moved, hold at FF went from
47.98 to 48.14 ps. None of the leaves reaches the feature memory's write
data, where the partition's worst hold lies, and that end moved by 0.01
ps. No hold miss arose, so no spare buffer was needed. The stage's report
fails on any negative slack or on an end of the patch that is not timed;
it was seen to fail on a patch that names a flop that does not exist
(``spare_i99_dff/D: not timed``).

5. Sign-off in the working build
================================

``make signoff-sector-eco`` on the round, with the patched sources of
``make eco-source``, passed every group but ``record``, which stops until
runs/signoff.csv has a row for ``pvf_sector_eco`` (29 passed, antenna,
rebuilt, levels and faults not applicable). frozen, equiv (6 of 6) and
rtl (7 of 7) passed, and so did the bench (486 / 94 / 300), the gate-level
simulation, mutants and coverage. Setup at SS read +67.7 ps and hold at FF
+0.042 ps (release 1.3: +0.05 ps), power 25.575 mW. The release figures
come from run R8 (``runs/release_r8.rst``).
