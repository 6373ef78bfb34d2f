==============================
Release run R7
==============================

.. ===========================================================================
.. release_r7.rst  release 1.3 run: sign-off from a clean checkout, release bars
.. ===========================================================================

1. Runs
=======

R7 signs off the layouts of release 1.3: spare islands at both levels
(``runs/spares.rst``), decap fill (``runs/decap_fill.rst``) and the top's
hold repair on extracted routes (``runs/top_backend.rst``, section 8). It is
the release run of release 1.3. Three clean checkouts were started, each
with an empty build folder, 8 sign-off jobs and the flow at 8 threads, as
the following table gives.

===== ========= =========================================== =====================================
Run   Commit    Steps                                       Result
===== ========= =========================================== =====================================
R5    d160357   ``make signoff SIGNOFF_ARGS=--record``      partition SIGNOFF PASS; top failed
                                                            ``slack`` (hold in shift at FF,
                                                            -1.5 ps), stopped after its ir check
R6    9a032ea   ``make signoff SIGNOFF_ARGS=--record``      stopped in the partition's sign-off,
                                                            after the flat check failed on the
                                                            same layout in the working build
R7    38f45bd   ``make signoff SIGNOFF_ARGS=--record``      SIGNOFF PASS at both levels; own checks
                                                            failed scan shift on the spare flops
R7    a356c9f   ``make signoff-checks``, the own checks     every own check passes
                again after the scan chain check's fix
R7    38f45bd   ``make release-sector``, ``make             SIGNOFF PASS at both levels (34 and
                release-top`` after the record              54 minutes)
R7    a356c9f   ``make handoff HANDOFF_RUN=R7``             45 files, manifest and hierarchy
                                                            listing pass
===== ========= =========================================== =====================================

The first step rebuilt both levels from the RTL: synthesis and the flow to
GDS of each level, the partition's sign-off, the top's sign-off (the drc
check last) and the project's own checks, 80 minutes in all. The record
wrote the new figures to ``runs/signoff.csv``. The release bars of both
levels ran in the same checkout once each level's record was written, with
``runs/signoff.csv`` as the record left it and 5 or 6 jobs each. The
release commit adds that file unchanged with the records and changes no
input of the flow. The hand-off was made in the same checkout at a356c9f
with that file, so its manifest names a356c9f "with uncommitted changes".

The own checks of the first step failed scan shift at both levels: the
chain check counted the spare flops, which are kept off the chains by
design, among the flops that every chain must hold (18 missing in the
partition, 172 at the top). Commit a356c9f lists the flops named
``spare_*`` apart and fails if one of them is on a chain (fault
``spare-chained``); it changes no input of the flow, and ``make
signoff-checks`` in the same checkout and build folder then passed every
check.

R7 rebuilt the layouts of the working build exactly: the final DEF of the
partition (B12) and of the top (C33) have the same SHA-256 as there, so the
DRC draws, the hold-cell counts, the spare check and the metal-only trial
made on that build hold for R7. R5's partition was the same layout as
R7's.

2. Verdicts
===========

The sign-off's verdict lines of R7 are in ``runs/reports/signoff_r7.txt``,
those of the release bars in ``runs/reports/release_r7.txt``, and those of
R5's top in ``runs/reports/signoff_r5.txt``.

The verdicts are given in the following table.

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

The hand-off (``build/handoff``) holds 45 files, the spare lists of both
levels among them (252 and 392 cells with their tie cells); its manifest
names run R7. The top's GDS lists 243 cells: the eight partition layouts
(195 child cells each), the PLL and the register files as LEF abstracts,
and no cell without layout.

The project's own checks (``make signoff-checks``) all passed at a356c9f: scan shift
through every chain and the four-state reset simulation at both levels,
flat timing, PLL keep-out, the lock flag's readers, IR drop of both levels
summed, floorplan targets (utilization 52.6%, aspect 1.99), clock trees
(ring lag inside 5 to 75 ps at SS, TT and FF) and the spare cells (reach of
every type, ties, open outputs, keep-out).

3. Figures
==========

The main figures of R7, against R4 (release 1.2), are given in the
following table. Setup is read at SS and hold at FF unless stated, with 5%
OCV, and TNS is 0 everywhere.

================================ ============================= =============================
Figure                           ``pvf_sector`` R7 (R4)        ``pvf_top`` R7 (R4)
================================ ============================= =============================
Setup, ``func``, SS              +67.7 ps (+64.7)              +47.9 ps (+50.6)
Setup, ``shift``, SS             +1334.6 ps (+1262.9)          +504.7 ps (+511.5)
Hold, FF, ``func``               +0.05 ps (+3.4)               +6.6 ps (+5.4)
Hold, FF, ``shift``              +0.05 ps (+3.4)               +5.5 ps (+5.4)
Hold, SS (both modes)            +17.0 ps (+23.5)              +18.1 ps (+20.4)
Spares (islands)                 234 (18), 1.48% of cells      364 (28), 1.92% of cells
Largest distance to a spare      17.47 um of 20                27.49 um of 30
Decap cells, area                14,488, 2,528.7 um2           75,563, 20,260.1 um2
Share of free row area           95.4%                         99.0%
Hold cells                       81 (73)                       471 (264)
IR drop                          0.417% ``VDD``,               1.323% ``VDD``, 1.372% ``VSS``,
                                 0.395% ``VSS`` (same)         0.260% ``VDDA`` (1.321%,
                                                               1.370%, 0.260%)
Power (TT, workload)             25.56 mW (25.53)              212.63 mW (212.32), block
Placed cells                     15,818 (15,624)               18,937 (18,842); 145,481 on the
                                                               die (143,834)
Cell area                        2,654 um2 (2,624)             2,663 um2 (2,671)
Utilization                      51.9% placed, 52.6% routed    11.5% placed, 11.8% routed, of
                                 (51.5%, 52.1%)                the spine rows
SLVT share                       6.6%                          6.9%
Ring clock lag, shift            --                            43.3 to 72.6 ps at SS, 26.9 to
                                                               44.9 ps at TT, 17.0 to 29.2 ps
                                                               at FF (40.5 to 60.3 at SS,
                                                               20.8 to 33.3 at FF)
DRC                              no judged marker (36 of 80    no judged marker (190 of 946
                                 windows), 13,699 stock        windows), 270,545 stock
LVS                              pass                          pass, ``VDDA`` separate
================================ ============================= =============================

Flat timing across both levels (own check) reads setup +37.4 ps in
``func`` and +518.0 ps in ``shift`` at SS, and hold +2.4 ps at FF in both
modes and +16.1 and +13.0 ps at SS in ``func`` and ``shift``. The IR drop of
both levels summed is 1.740% on ``VDD`` and 1.767% on ``VSS`` of 3%. The
worst nodes are as in R4: the partition's ``u_hist_ram_0`` on both rails,
and ``u_sector_4`` (``VDD``) and ``u_sector_7`` (``VSS``) at the top.

The partition's worst hold path at FF is the feature memory's write data
(``u_ingress.in_word[25]`` to ``u_feature_ram.u_macro``, +0.05 ps); the
top's is in shift, from ``u_top_ring.ring_epoch`` to the first stage of
the track router's epoch synchronizer (+5.5 ps), and in ``func`` a scan
joint into the vertex word (+6.6 ps).

4. DRC draws beyond the default
===============================

Further draws were made with ``signoff run ... --only drc --seed N``
(2 jobs each for the partition, 3 for the top, each with its own
``--out``) on the layouts of B12 and C33 in the working build, identical
to R7's. The draws are given in the following table.

=========== ======= ================= =============== ================================
Level       Seed    Windows           Judged markers  Stock markers (not judged)
=========== ======= ================= =============== ================================
pvf_sector  default 36 of 80          0               13,699 in 11 rules
pvf_sector  11      36 of 80          0               14,064 in 11 rules
pvf_sector  23      36 of 80          0               14,273 in 11 rules
pvf_top     default 190 of 946        0               270,545 in 14 rules
pvf_top     11      190 of 946        0               268,061 in 14 rules
pvf_top     23      190 of 946        0               268,180 in 14 rules
=========== ======= ================= =============== ================================

The stock markers lie in rules that stock blocks break too, which the
sign-off does not judge. The draws of the top ran beside R7's sign-off
and release bars and took 118 and 120 minutes.

5. Metal-only change
====================

The trial M3 of ``runs/metal_eco.rst`` ran the scratch patch, which uses a
spare of each type on island 08, on B12 (the same layout as R7's
partition): 20 nets rerouted, no cell added, removed, resized or moved in
the DEF, 0 router violations, and the sign-off's ``frozen`` check of
``base_layers``, pins and outline and its ``routing`` check passed. The
figure ``cells_added`` reads 2, for the two tie spares, which the start's
netlist lists without pins until a change joins them. The patch is not
released.

6. Not met or not checked
=========================

Hold at FF in the partition stands at +0.05 ps on the feature memory's
write data, which the flow's stage ``7_eco`` reads at +2.5 ps and so leaves
alone. The top keeps 471 hold cells (264 in release 1.2), of which the
estimate reads 275 as removable with 10 ps kept; no ECO removes them. The
extra hold that the top's repair gives the input port registers also pads
scan paths into them. The DRC deck sees a sample of the windows in each
draw. The metal-only stage is written for the partition alone, and its
trial ran only the frozen and routing checks. The flow's final timing was
not compared with the sign-off's again (``runs/correlation.rst`` holds R4's
comparison). The hand-off SDC is resolved at SS only, as in release 1.2.
