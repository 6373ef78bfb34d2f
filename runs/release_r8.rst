==============================
Release run R8
==============================

.. ===========================================================================
.. release_r8.rst  release 1.3.1 run: base and ECO sign-off, release bars
.. ===========================================================================

1. Runs
=======

R8 is the release run of release 1.3.1. It rebuilds release 1.3's
databases from the unchanged sources, signs them off, makes the
distance limit veto in metal on the routed partition (run M6,
``runs/eco_veto.rst``) and signs off both levels with their ECO
configurations. The steps were run on a clean checkout with an empty build
folder, 8 sign-off jobs and the flow at 8 threads unless stated, as the
following table gives.

===== ========= =========================================== =====================================
Run   Commit    Steps                                       Result
===== ========= =========================================== =====================================
R8    33f4bc2   ``make signoff SIGNOFF_ARGS=--record``      SIGNOFF PASS for all four
                                                            configurations; every own check
                                                            passes on both designs (124 minutes)
R8    33f4bc2   ``make release-sector``, ``release-top``,   SIGNOFF PASS for all four (75 minutes
                ``release-sector-eco``, ``release-top-eco``  side by side)
                after the record, 4 or 5 jobs each
R8    33f4bc2   ``make handoff``, ``make handoff-eco``      45 and 33 files, manifests and
                at 4 threads                                hierarchy listing pass
===== ========= =========================================== =====================================

The first step rebuilt both levels from the RTL and signed them off as
release 1.3's run R7 did (66 minutes to the top's verdict), then built the
patched copy of the sources (``make eco-source``: 745 flags of the random
case and 288 of the new ``distance_limit`` case cleared, none of the
directed case), synthesized the patched RTL (14,401 cells), ran the metal
round, wrote the patched partition's views one corner a session, read the
top's layout on the patched abstract and streamed the top with the patched
partitions, then signed off both ECO configurations and ran the own checks
on the changed design. The record wrote the figures of all four
configurations to ``runs/signoff.csv``; the release commit adds that file
unchanged, and changes no input of the flow. The release bars ran in the
same checkout and build folder once the record was written (the
partition's while the ECO's sign-off ran), and the hand-offs after them;
their manifests name commit 33f4bc2 with the record's uncommitted
``runs/signoff.csv``.

R8 rebuilt the layouts of the working build exactly. The final DEFs of
release 1.3's partition and top have the SHA-256 of R7's (c96a345d... and
9c96e274...), and the ECO's partition and top DEFs those of the working
build's run M6 (315e0832... and ce9a2ab0...); the GDS files differ from the
working build's only in the date fields of their records. The DRC draws
with seeds made on the working build therefore hold for R8.

2. Verdicts
===========

The sign-off's verdict lines of R8 are in ``runs/reports/signoff_r8.txt``
and those of the release bars in ``runs/reports/release_r8.txt``. The
verdicts are given in the following table.

=================== ================= ================= ================= =================
Check               ``pvf_sector``    ``pvf_top``       ``pvf_sector``    ``pvf_top``
                                                        ECO               ECO
=================== ================= ================= ================= =================
Whole run, recorded SIGNOFF PASS, 28  SIGNOFF PASS, 29  SIGNOFF PASS, 29  SIGNOFF PASS, 30
Release bars        SIGNOFF PASS, 29  SIGNOFF PASS, 30  SIGNOFF PASS, 30  SIGNOFF PASS, 31
frozen              not applicable    not applicable    pass              pass
equiv, rtl          pass              pass              pass              pass
Pending rows        none              none              none              none
=================== ================= ================= ================= =================

The partition's ECO configuration judged the patched layout against the
patched RTL's netlist (``equiv``) and the patched RTL (``rtl``), ran the
patched testbench on both (``bench``, ``gatesim``), and held the base
layers, pins and outline to release 1.3's partition (``frozen``: cells
added 2, the tie-high spares that release 1.3's netlist lists without pins,
removed, resized and moved 0, 54 nets rerouted). The top's ECO
configuration took the patched partition's stream, views and its own run
(``levels``), and held the top's base layers, pins and outline to release
1.3's top (``frozen``: every figure 0). Mutation at the top left survivors
1 and 24 of its draw, which release 1.3's run left too and the test plan
(section 7) explains.

The own checks passed on release 1.3's design and on the changed one. On
the changed one, the scan check found the six used spare flops on chains 0
(``spare_i08_dff``), 1 (``spare_i13_dff``, ``spare_i12_dff``,
``spare_i05_dff``) and 2 (``spare_i06_dff``, ``spare_i02_dff``), the 12
unused ones off every chain, and 4,057 flops on four chains, and the shift
simulation passed with the traced polarities. The spare check found the 23
used spares driving their nets and the other 415 inputs on their ties, and
gave the reach of the unused spares of each type (``doc/release.rst``,
section 3).

3. Figures
==========

The figures of the four configurations are those of ``runs/signoff.csv``.
Release 1.3's configurations read R7's figures exactly. The ECO
configurations differ from them as given in the following table; all
other figures, including setup and hold at the top, IR drop and DRC, are
equal or differ below the last digit given.

================================ ==================== ====================
Figure                           Release 1.3          ECO
================================ ==================== ====================
Partition hold at FF             +0.05 ps             +0.042 ps
Partition setup at SS            +67.7 ps             +67.7 ps
Partition timed ends             17,107               17,131
Partition power at TT            25.56 mW             25.58 mW
Partition wire length            76,108 um            76,423 um
Partition synthesized cells      14,471               14,401
Top power at TT                  212.63 mW            212.72 mW
Flat hold at SS in ``shift``     +13.0 ps             +13.1 ps
Summed IR drop on ``VSS``        1.767%               1.768%
================================ ==================== ====================

4. DRC draws
============

The default draw ran in R8. The draws with seeds 11 and 23 ran with
``signoff run ... --only drc --seed N``, each with its own ``--out``, on
the ECO layouts of the working build, identical to R8's; release 1.3's
layouts are R7's, whose draws ``runs/release_r7.rst`` gives. The seeds of
the partition ran with 2 jobs, those of the top with 3, niced beside R8,
and took about 33 and 150 minutes. The draws are given in the following
table.

=============== ======= ================= =============== ================================
Configuration   Seed    Windows           Judged markers  Stock markers (not judged)
=============== ======= ================= =============== ================================
pvf_sector      default 36 of 80          0               13,699 in 11 rules
pvf_top         default 190 of 946        0               270,545 in 14 rules
pvf_sector_eco  default 36 of 80          0               13,709 in 11 rules
pvf_sector_eco  11      36 of 80          0               14,097 in 11 rules
pvf_sector_eco  23      36 of 80          0               14,297 in 11 rules
pvf_top_eco     default 190 of 946        0               270,560 in 14 rules
pvf_top_eco     11      190 of 946        0               268,093 in 14 rules
pvf_top_eco     23      190 of 946        0               268,252 in 14 rules
=============== ======= ================= =============== ================================

5. Not met or not checked
=========================

Nothing is pending. Hold at FF in the partition stands at +0.042 ps on the
feature memory's write data, and the top keeps 471 hold cells, both of
release 1.3's base layers. Seven spare types of the partition no longer
reach every logic cell within 20 um after the change (reduced capacity,
``doc/release.rst``, section 3). The sign-off's mutation draw of the
partition holds no mutant of the changed lines; eleven hand-written mutants
of them were run (``runs/eco_tests.rst``). The ECO's slack comparison
(``make eco-timing``) uses the flow's timer; the sign-off's slack check
judges the change. The top's frozen check reads the top's layout as the
round writes it again on the patched abstract, which differs from release
1.3's DEF in form only (the ``VDDA`` pin written with ``+ SPECIAL`` and the
region groups in another order), because the sign-off refuses a start equal
to the final layout. The DRC deck sees a sample of the windows in each
draw.
