==============================
Ushba-PVF release 1.3
==============================

.. ===========================================================================
.. release.rst  release 1.3 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.3 hands the routed block to chip integration in place of release
1.2. It puts spare-cell islands and decap fill into the base layers of both
levels, so that a later logic fix can be made in metal only, and adds a
stage that makes such a change. It is the commit that records run R7,
and its figures come from run R7 (``runs/release_r7.rst``):

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
   38f45bd with an empty build folder, which rebuilt both levels from the
   RTL to GDS, ran the sign-off of the partition and of the top with its
   eight partitions, recorded their figures and ran the project's own
   checks;
#. ``make release``, the sign-off's release bars on both levels, in the
   same checkout and build folder after the record; the release commit
   adds the record's ``runs/signoff.csv`` unchanged with the other records
   (``runs/``, the documents and the pictures) and changes no input of the
   flow;
#. ``make handoff``, which collects the views, in the same checkout at
   commit a356c9f (the scan chain check's fix, no flow input changed) with
   the record's ``runs/signoff.csv``.

The verdicts of run R7 are given in the following table.

=========================== ============================== ================================
Step                        ``pvf_sector``                 ``pvf_top``
=========================== ============================== ================================
Whole sign-off, recorded    SIGNOFF PASS, 28 passed        SIGNOFF PASS, 29 passed
Release bars                SIGNOFF PASS, 29 passed        SIGNOFF PASS, 30 passed
Own checks                  pass (after the chain check's  pass
                            fix, a356c9f)
Hand-off                    --                             45 files, no missing cell
=========================== ============================== ================================

The sign-off's pending list is empty, so nothing is open at either level.

Release 1.2 (commit d9755af, run R4) had the same RTL, outlines and die.
Release 1.3 changes the base layers and the flows:

- spare islands: 18 in the partition (234 spares) and 28 in the top's
  spine (364 spares), each of 13 types with every input on a tie cell, so
  that every logic cell lies within 20 um (partition) or 30 um (top) of a
  spare of each type (specification, section 11; ``runs/spares.rst``);
- decap fill: the free row sites hold RVT decap cells within 25 um of a
  tap and filler cells in the rest, 14,488 decaps (2,528.7 um2, 95.4% of
  the free row area) in the partition and 75,563 (20,260.1 um2, 99.0%) at
  the top (``runs/decap_fill.rst``);
- a metal-only change stage, ``make metal-eco``, with its own build
  folder and sign-off configuration, tried on a scratch patch that uses
  every spare type (``runs/metal_eco.rst``, run M3);
- the top's hold repair on the extracted routes, one corner and mode a
  session, with extra hold for the registers behind the input ports, and
  ``buffer_ports`` again after setup repair (``runs/top_backend.rst``,
  section 8).

2. Hand-off contents
====================

``make handoff`` writes the views to ``build/handoff``. Its manifest lists
every file with its size and SHA-256, the commit and the run. R7's names
commit a356c9f with uncommitted changes, which are the record's
``runs/signoff.csv`` that the release commit adds. The folders are
given in the following table, and the integration notes (section 7) say what
each view holds and in which corner and mode.

=============== ==============================================================
Folder          Contents
=============== ==============================================================
``pvf_top``     GDS with the eight partition layouts merged and the PLL's and
                memories' LEF abstracts in their cells, cell hierarchy, LEF,
                Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC
                for ``func`` and ``shift``, spare-cell list
``pvf_sector``  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT
                and FF, SDC for ``func`` and ``shift``, spare-cell list
``pvf_pll``     LEF, Liberty at SS, TT and FF, simulation model, netlist stub
``budgets``     partition port budgets by mode and tree arrival targets by
                corner, generated from the partition's constraints
``timing``      flat timing across both levels with extracted parasitics, SS
                and FF, ``func`` and ``shift``, setup and hold, worst paths
``ir``          static IR drop of each rail at each level, and both summed
=============== ==============================================================

The top's GDS holds the cell hierarchy that follows (``hierarchy.txt`` of
run R7).

::

    top cell pvf_top, bounding box (0,0;424.494,213.84) um, 243 cells

    cell                                 placed  content
    pvf_sector                                8  layout, 195 child cells
    pvf_pll                                   1  abstract from LEF
      pvf_sector/fakeregfile_128x64             1  abstract from LEF
      pvf_sector/fakeregfile_64x64              2  abstract from LEF

    other cells placed in the top: 206
    abstracts filled from LEF: fakeregfile_128x64 fakeregfile_64x64 pvf_pll
    cells without layout: none

    PASS  every placed cell has a layout or an abstract

3. Figures
==========

The main figures of run R7 are given in the following table. Timing is
the sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +67.7 ps                     +47.9 ps
Setup, ``shift``               +1334.6 ps                   +504.7 ps
Hold at FF, both modes         +0.05 ps                     +5.5 ps
Hold at SS, both modes         +17.0 ps                     +18.1 ps
IR drop                        0.417% ``VDD``,              1.323% ``VDD``, 1.372%
                               0.395% ``VSS`` (limit 1%)    ``VSS``, 0.260% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.56 mW                     212.63 mW for the block
Placed cells                   15,818                       18,937, 145,481 on the die
Spares, islands                234, 18                      364, 28
Largest distance to a spare    17.47 um (limit 20)          27.49 um (limit 30)
Decap cells, area              14,488, 2,528.7 um2          75,563, 20,260.1 um2
Hold cells                     81                           471
Die                            96.120 x 71.820 um           424.494 x 213.840 um
Routed utilization             52.6% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels (own check) reads setup +37.4 ps at SS and
hold +2.4 ps at FF. The IR drop of both levels summed is 1.740% on ``VDD``
and 1.767% on ``VSS`` against 3%. The ring clock lags the main clock by 43.3
to 72.6 ps at SS and 17.0 to 29.2 ps at FF at the partitions' pins in
shift. The testbench on the RTL measures 486 clocks an event, 94 clocks to
the vertex word and 300 clocks to the last result.

4. Estimates
============

The following figures rest on estimates:

- Power and IR drop: the register files have typical-only views, the power
  comes from the testbench's workload run, and the sign-off draws each
  partition's current at the partition's centre.
- Timing through the register files: their typical-only views are derated
  by 10% at every corner.
- The PLL: its views are written from its outline, multiplication, supply
  and power figures, and its layout is an abstract.

5. Known weaknesses
===================

The weaknesses found so far are given in the following table, each with the
run that shows it.

======================================================= ================= ========
Weakness                                                Figure            Run
======================================================= ================= ========
Hold at FF in the partition on the feature memory's     +0.05 ps          R7
write data, which the flow reads 2.5 ps better
Top hold cells: 471, against 264 in release 1.2, after  275 of 471        R7, C33
a placement draw whose clock tree reaches the summing   read removable
registers late; the estimate reads many as removable    with 10 ps kept
with 10 ps kept, and no ECO removes them
Extra hold for the input port registers pads the scan   27 same-leaf      C33
paths into them too                                     shift cells
The metal-only stage is written for the partition       --                M3
only, and its trial ran frozen and routing alone
Top Liberty views relate the main clock's arcs to       --                R7
``clk_ref`` and carry no multiplication by 27
DRC deck on a sample of windows in each draw            three draws a     R7
                                                        level
Hand-off SDC resolved at SS only                        --                R7
======================================================= ================= ========
