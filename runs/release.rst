==============================
Release run R1
==============================

.. ===========================================================================
.. release.rst  release 1.0 run from a clean checkout
.. ===========================================================================

1. Run
======

R1 is the release run of release 1.0. It was made on a clean checkout of
commit b992e89 with an empty build folder, 8 sign-off jobs and the flow at
4 threads, in three steps:

=============================================== ========= =====================================
Step                                            Time      Result
=============================================== ========= =====================================
``make signoff SIGNOFF_ARGS=--record``          84 min    SIGNOFF PASS at both levels, every
                                                          own check passes
``make release`` (both levels side by side)     58 min    SIGNOFF PASS at both levels
``make handoff HANDOFF_RUN=...``                3 min     43 files, manifest and hierarchy
                                                          listing pass
=============================================== ========= =====================================

The first step rebuilt both levels from the RTL: synthesis and the flow
to GDS of each level, the partition's sign-off (its last check ended
after 1,424 s), the top's sign-off (3,152 s, the drc check last) and the
project's own checks (2 minutes). The record
left ``runs/signoff.csv`` unchanged, because every figure equals the one
of runs B8 and C13.

R1 rebuilt the layouts of B8 and C13 exactly: the final DEF of both levels
and the top's netlist have the same SHA-256 as in those runs, and the GDS
of both levels holds the same records apart from the time stamps of its
library and cell headers (compared record by record). The DRC draws made on
the layout of C13 therefore hold for R1's layout too.

2. Verdicts
===========

The sign-off's verdict lines of R1 are in ``runs/reports/release_r1.txt``.
They are summarized in the following table.

============================= ================================ ================================
Check                         ``pvf_sector``                   ``pvf_top``
============================= ================================ ================================
Whole run, recorded           SIGNOFF PASS, 28 passed          SIGNOFF PASS, 29 passed (goals,
                                                               levels among them)
Release bars                  SIGNOFF PASS, 29 passed          SIGNOFF PASS, 30 passed
Not applicable                frozen, antenna, rebuilt,        frozen, antenna, rebuilt, faults
                              levels, faults
Pending rows                  none                             none
============================= ================================ ================================

The project's own checks (``make signoff-checks``) all passed: scan shift
through every chain and the four-state reset simulation at both levels,
flat timing, PLL keep-out and ``VDDA``, IR drop of both levels summed,
floorplan targets and clock trees.

3. Figures
==========

The main figures of R1 are given in the following table. Setup is read at
SS and hold at FF unless stated, with 5% OCV, and TNS is 0 everywhere.

================================ ============================= =============================
Figure                           ``pvf_sector``                ``pvf_top``
================================ ============================= =============================
Setup, ``func``, SS              +65.9 ps                      +39.3 ps
Setup, ``shift``, SS             +1174.2 ps                    +809.6 ps
Hold, FF (both modes)            +8.8 ps                       +4.9 ps
Hold, SS (both modes)            +24.9 ps                      +26.7 ps
IR drop                          0.417% ``VDD``,               1.855% ``VDD``, 1.966% ``VSS``,
                                 0.395% ``VSS``                0.398% ``VDDA``
Power (TT, workload)             25.53 mW                      212.31 mW (block)
Placed cells                     16,001                        19,073 (147,081 on the die)
Die                              96.120 x 74.520 um            424.494 x 219.240 um
Routed utilization               50.5%                         --
DRC                              no judged marker (36 of 80    no judged marker (190 of 946
                                 windows)                      windows)
LVS                              pass                          pass, ``VDDA`` separate
================================ ============================= =============================

Flat timing across both levels (own check) reads setup +32.2 ps in
``func`` and +809.8 ps in ``shift`` at SS, and hold +9.4 ps at FF and
+24.9 ps at SS in both modes. The IR drop of both levels summed is 2.272%
on ``VDD`` and 2.361% on ``VSS`` of 3%.

4. DRC draws beyond the default
===============================

The drc check samples its windows. Further draws were made with
``signoff run ... --only drc --seed N``, each with its own ``--out``, on the
layouts of B8 and C13 (identical to R1's). They are given in the following
table with the default draw of R1's whole runs.

=========== ======= ================= =============== ================================
Level       Seed    Windows           Judged markers  Stock markers (not judged)
=========== ======= ================= =============== ================================
pvf_sector  default 36 of 80          0               13,864 in 12 rules
pvf_sector  11      36 of 80          0               14,202
pvf_sector  23      36 of 80          0               14,530
pvf_top     default 190 of 946        0               220,551 in 14 rules
pvf_top     11      190 of 946        0               221,709 in 14 rules
pvf_top     23      190 of 946        0               222,075 in 14 rules
=========== ======= ================= =============== ================================

5. Hand-off
===========

``make handoff`` wrote 43 files under ``build/handoff``, and its
manifest names commit b992e89 and run R1. The top's GDS was opened with
KLayout (``flow/handoff/handoff_gds.py``), which listed the hierarchy below.
The listing fails on a cell without layout, as it did on the routed GDS
before the abstracts were filled in (two register-file cells).

::

    top cell pvf_top, bounding box (0,0;424.494,219.24) um, 244 cells

    cell                                 placed  content
    pvf_sector                                8  layout, 189 child cells
    pvf_pll                                   1  abstract from LEF
      pvf_sector/fakeregfile_128x64             1  abstract from LEF
      pvf_sector/fakeregfile_64x64              2  abstract from LEF

    other cells placed in the top: 208
    abstracts filled from LEF: fakeregfile_128x64 fakeregfile_64x64 pvf_pll
    cells without layout: none

    PASS  every placed cell has a layout or an abstract

CI (``.ci/run`` on a clean clone of b992e89, empty home folder) passed in
944 s.

6. Not met or not checked
=========================

The top's IR drop stays above 90% of its 2% share on both rails, hold at the
top is still repaired on placement wires with the chain stitched by location,
and about 330 of the partition's 435 hold cells read more slack than their
delay on the extracted routes (``runs/top_backend.rst``,
``runs/hold_cells.rst``). The DRC deck sees a sample of the windows in each
draw. The hand-off SDC is resolved at SS only, and its reference registers
were not compared with those that the sign-off picks at FF.
