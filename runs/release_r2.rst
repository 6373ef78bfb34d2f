==============================
Release run R2
==============================

.. ===========================================================================
.. release_r2.rst  release 1.1 run: sign-off from a clean checkout, release bars
.. ===========================================================================

1. Run
======

R2 signs off the layouts that follow from hold repair padding only the ends
that miss its margin, the top's hold stages on global routes, its scan
chain reordered by clock leaf and its measured ring tree delay
(``runs/hold_cells.rst``, section 4; ``runs/top_backend.rst``, section 5).
It is the release run of release 1.1. The sign-off was made on a clean
checkout of commit 577740e with an empty build folder, 8 sign-off jobs and
the flow at 4 threads; the release bars and the hand-off followed in the
same checkout and build folder brought to commit b056c0e, which adds only
the records of the first step and changes no input of the flow:

================================================= ========= =====================================
Step                                              Time      Result
================================================= ========= =====================================
``make signoff SIGNOFF_ARGS=--record``            96 min    SIGNOFF PASS at both levels, every
                                                            own check passes
``make -j2 release SIGNOFF_JOBS=6``, b056c0e      83 min    SIGNOFF PASS at both levels
``make handoff HANDOFF_RUN=R2``, b056c0e          2 min     43 files, manifest and hierarchy
                                                            listing pass
================================================= ========= =====================================

The first step rebuilt both levels from the RTL: synthesis and the flow to GDS
of each level, the partition's sign-off, the top's sign-off (the drc check
last) and the project's own checks. The record wrote the new figures to
``runs/signoff.csv``. Two DRC draws of the top's windows ran beside it on
the same layout (section 4), which lengthened the top's drc check.

R2 rebuilt the layouts of B9 and C16 exactly: the final DEF of both levels
has the same SHA-256 as in the working build in which those runs were
made, so the DRC draws and the hold-cell counts made there hold for R2.

2. Verdicts
===========

The sign-off's verdict lines of R2 are in ``runs/reports/signoff_r2.txt``,
those of the release bars in ``runs/reports/release_r2.txt``.

============================= ================================ ================================
Check                         ``pvf_sector``                   ``pvf_top``
============================= ================================ ================================
Whole run, recorded           SIGNOFF PASS, 28 passed          SIGNOFF PASS, 29 passed (goals,
                                                               levels among them)
Release bars                  SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
Not applicable                frozen, antenna, rebuilt,        frozen, antenna, rebuilt, faults,
                              levels, faults, record           record
Pending rows                  none                             none
============================= ================================ ================================

The project's own checks (``make signoff-checks``) all passed: scan shift
through every chain and the four-state reset simulation at both levels,
flat timing, PLL keep-out, IR drop of both levels summed, floorplan targets
and clock trees.

3. Figures
==========

The main figures of R2, against R1 (release 1.0), are given in the
following table. Setup is read at SS and hold at FF unless stated, with 5%
OCV, and TNS is 0 everywhere.

================================ ============================= =============================
Figure                           ``pvf_sector`` R2 (R1)        ``pvf_top`` R2 (R1)
================================ ============================= =============================
Setup, ``func``, SS              +65.8 ps (+65.9)              +46.3 ps (+39.3)
Setup, ``shift``, SS             +1317.1 ps (+1174.2)          +562.9 ps (+809.6)
Hold, FF (both modes)            +4.2 ps (+8.8)                +7.1 ps (+4.9)
Hold, SS (both modes)            +24.9 ps (+24.9)              +22.0 ps (+26.7)
Hold cells                       66 (435)                      241 (826)
IR drop                          0.417% ``VDD``,               1.854% ``VDD``, 1.966% ``VSS``,
                                 0.395% ``VSS``                0.398% ``VDDA``
Power (TT, workload)             25.53 mW (25.53)              212.29 mW (212.31), block
Placed cells                     15,632 (16,001)               17,813 (19,073); 142,869 on the
                                                               die (147,081)
Cell area                        2,626 um2 (2,648)             2,595 um2 (2,667)
Routed utilization               50.2% (50.5%)                 --
DRC                              no judged marker (36 of 80    no judged marker (190 of 946
                                 windows)                      windows)
LVS                              pass                          pass, ``VDDA`` separate
================================ ============================= =============================

Flat timing across both levels (own check) reads setup +40.6 ps in
``func`` and +557.0 ps in ``shift`` at SS, and hold +5.1 ps (``func``) and
+4.8 ps (``shift``) at FF, +22.2 and +13.6 ps at SS. The IR drop of both
levels summed is 2.271% on ``VDD`` and 2.361% on ``VSS`` of 3%.

The top's setup in shift fell from +809.6 to +562.9 ps; its worst path is
the ring input ``ring_in`` to its register, a port path timed from the pin
and padded for hold, with over half a nanosecond of slack. Hold at FF
fell at the partition from +8.8 to +4.2 ps because the repair no longer
adds slack that is not asked for (``runs/hold_cells.rst``, section 4).

The hand-off (``build/handoff``) holds 43 files; its manifest names commit
b056c0e and run R2. The top's GDS lists 255 cells: the eight partition
layouts (189 child cells each), the PLL and the register files as LEF
abstracts, and no cell without layout.

4. DRC draws beyond the default
===============================

Further draws were made with ``signoff run ... --only drc --seed N``
(3 jobs each, each with its own ``--out``) on the layouts of B9 and C16 in
the working build, identical to R2's.

=========== ======= ================= =============== ================================
Level       Seed    Windows           Judged markers  Stock markers (not judged)
=========== ======= ================= =============== ================================
pvf_sector  default 36 of 80          0               13,838 in 12 rules
pvf_sector  11      36 of 80          0               14,200 in 12 rules
pvf_sector  23      36 of 80          0               14,519 in 11 rules
pvf_top     default 190 of 946        0               219,578 in 14 rules
pvf_top     11      190 of 946        0               220,522 in 14 rules
pvf_top     23      190 of 946        0               220,327 in 14 rules
=========== ======= ================= =============== ================================

The two draws of the top ran beside R2's sign-off and release bars, and
took 131 minutes each.

5. Not met or not checked
=========================

The top's IR drop stays above 90% of its 2% share on both rails
(``runs/top_backend.rst``). The DRC deck sees a sample of the windows in
each draw. The hand-off SDC is resolved at SS only, as in release 1.0.
