==============================
Release run R4
==============================

.. ===========================================================================
.. release_r4.rst  release 1.2 run: sign-off from a clean checkout, release bars
.. ===========================================================================

1. Run
======

R4 signs off the layouts of the new partition outline, die and bump plan,
the lock constraint and the ring lag trim (``runs/sector_backend.rst``, run
B10; ``runs/top_backend.rst``, section 6). It is the release run of release
1.2. The sign-off was made on a clean checkout of commit 7f3f70e with an
empty build folder, 8 sign-off jobs and the flow at 8 threads; the release
bars and the hand-off followed in the same checkout and build folder
brought to commit d9755af, which adds only the records of the first step
and changes no input of the flow:

================================================= ========= =====================================
Step                                              Time      Result
================================================= ========= =====================================
``make signoff SIGNOFF_ARGS=--record``            99 min    SIGNOFF PASS at both levels, every
                                                            own check passes
``make -j2 release SIGNOFF_JOBS=5``, d9755af      95 min    SIGNOFF PASS at both levels
``make handoff HANDOFF_RUN=R4``, d9755af          2 min     43 files, manifest and hierarchy
                                                            listing pass
================================================= ========= =====================================

The first step rebuilt both levels from the RTL: synthesis and the flow to GDS
of each level, the partition's sign-off, the top's sign-off (the drc check
last) and the project's own checks. The record wrote the new figures to
``runs/signoff.csv``. Two DRC draws of the top's windows ran beside it on
the same layout (section 4), which lengthened both.

R4 rebuilt the layouts of B10 and C20 exactly: the final DEF of both levels
has the same SHA-256 as in the working build in which those runs were
made, so the DRC draws and the hold-cell counts made there hold for R4.

The run before it, R3 (clean checkout of fdf5410), signed the partition off
(SIGNOFF PASS, 28 passed, the layout of B10) but failed the top's
``electrical`` check on C19: the SE pin of the east forwarded clock's gate
read 333 ps of slew at SS against 320 ps (``runs/top_backend.rst``,
section 6). It was stopped by hand after the top's ir check, so its drc,
mutants, levels, goals and record checks and the own checks did not finish;
its verdict lines are in ``runs/reports/signoff_r3.txt``. Commit 7f3f70e
repairs that tree, and R4 was started from it.

2. Verdicts
===========

The sign-off's verdict lines of R4 are in ``runs/reports/signoff_r4.txt``,
those of the release bars in ``runs/reports/release_r4.txt``.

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
flat timing, PLL keep-out, the lock flag's readers, IR drop of both levels
summed, floorplan targets (utilization 52.1%, aspect 1.99) and clock trees
(ring lag inside 5 to 75 ps at SS, TT and FF).

3. Figures
==========

The main figures of R4, against R2 (release 1.1), are given in the
following table. Setup is read at SS and hold at FF unless stated, with 5%
OCV, and TNS is 0 everywhere.

================================ ============================= =============================
Figure                           ``pvf_sector`` R4 (R2)        ``pvf_top`` R4 (R2)
================================ ============================= =============================
Outline                          96.120 x 71.820 um            424.494 x 213.840 um
                                 (96.120 x 74.520)             (424.494 x 219.240)
Setup, ``func``, SS              +64.7 ps (+65.8)              +50.6 ps (+46.3)
Setup, ``shift``, SS             +1262.9 ps (+1317.1)          +511.5 ps (+562.9)
Hold, FF (both modes)            +3.4 ps (+4.2)                +5.4 ps (+7.1)
Hold, SS (both modes)            +23.5 ps (+24.9)              +20.4 ps (+22.0)
Hold cells                       73 (66)                       264 (241)
IR drop                          0.417% ``VDD``,               1.321% ``VDD``, 1.370% ``VSS``,
                                 0.395% ``VSS``                0.260% ``VDDA`` (1.854%, 1.966%,
                                                               0.398%)
Worst IR node                    ``u_hist_ram_0.u_macro``      ``u_sector_4`` (``VDD``),
                                 (both rails)                  ``u_sector_7`` (``VSS``)
Power (TT, workload)             25.53 mW (25.53)              212.32 mW (212.29), block
Placed cells                     15,624 (15,632)               18,842 (17,813); 143,834 on the
                                                               die (142,869)
Cell area                        2,624 um2 (2,626)             2,671 um2 (2,595)
Utilization                      51.5% placed, 52.1% routed    --
                                 (49.6%, 50.2%)
Ring clock lag, shift            --                            40.5 to 60.3 ps at SS, 20.8 to
                                                               33.3 ps at FF (64 to 80, 28 to
                                                               43)
DRC                              no judged marker (36 of 80    no judged marker (190 of 946
                                 windows)                      windows)
LVS                              pass                          pass, ``VDDA`` separate
================================ ============================= =============================

Flat timing across both levels (own check) reads setup +37.4 ps in
``func`` and +500.9 ps in ``shift`` at SS, and hold +4.6 ps at FF and
+21.4 ps at SS in both modes. The IR drop of both levels summed is 1.738%
on ``VDD`` and 1.765% on ``VSS`` of 3%. The top's drop maps of R2 and R4
are ``doc/pictures/pvf_top_ir_vdd_r2.png``, ``pvf_top_ir_vss_r2.png``,
``pvf_top_ir_vdd_r4.png`` and ``pvf_top_ir_vss_r4.png`` (``make
ir-map-top``). Outside the partitions the worst ``VDD`` node lies at
0.394% (a filler at (262.93, 135.81) in the spine) and the worst ``VSS``
node at 0.830% (the PLL).

The top's worst hold path at FF is a scan joint in the vertex finder
(``u_vertex_find.kern_bank[38]`` to ``vertex_word[35]``, +5.4 ps); the
partition's is a register file's write address
(``u_ingress.in_ptr[0]`` to ``u_feature_ram``, +3.4 ps). The top's setup
in shift is the ring input ``ring_in`` to its register, a port path timed
from the pin, with half a nanosecond of slack.

The hand-off (``build/handoff``) holds 43 files; its manifest names commit
d9755af and run R4. The top's GDS lists 256 cells: the eight partition
layouts (195 child cells each), the PLL and the register files as LEF
abstracts, and no cell without layout.

4. DRC draws beyond the default
===============================

Further draws were made with ``signoff run ... --only drc --seed N``
(2 jobs each for the partition, 3 for the top, each with its own
``--out``) on the layouts of B10 and C20 in the working build, identical
to R4's.

=========== ======= ================= =============== ================================
Level       Seed    Windows           Judged markers  Stock markers (not judged)
=========== ======= ================= =============== ================================
pvf_sector  default 36 of 80          0               13,587 in 11 rules
pvf_sector  11      36 of 80          0               13,796 in 10 rules
pvf_sector  23      36 of 80          0               14,000 in 11 rules
pvf_top     default 190 of 946        0               267,824 in 14 rules
pvf_top     11      190 of 946        0               266,102 in 14 rules
pvf_top     23      190 of 946        0               268,672 in 14 rules
=========== ======= ================= =============== ================================

The top's stock markers rose from 219,578 (R2) to 267,824 in the same 14
rules; they are rules that stock blocks break too, which the sign-off does
not judge, and were not sorted by rule. The two draws of the top ran beside
R4's sign-off and release bars and took 142 and 143 minutes.

5. Not met or not checked
=========================

Hold at FF keeps a few ps over the specification's uncertainty and OCV at
both levels. The estimate of ``runs/hold_cells.rst`` reads 150 of the top's
264 hold cells and 28 of the partition's 73 as removable with 10 ps kept;
no ECO removes them. The DRC deck sees a sample of the windows in each
draw. The hand-off SDC is resolved at SS only, as in release 1.1.
