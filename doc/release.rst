==============================
Ushba-PVF release 1.2
==============================

.. ===========================================================================
.. release.rst  release 1.2 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.2 hands the routed block to chip integration in place of release
1.1. It is commit d9755af, and its figures come from run R4
(``runs/release_r4.rst``):

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
   7f3f70e with an empty build folder, which rebuilt both levels from the
   RTL to GDS, ran the sign-off of the partition and of the top with its
   eight partitions, recorded their figures and ran the project's own
   checks;
#. ``make release``, the sign-off's release bars on both levels, in the
   same checkout and build folder brought to commit d9755af, which adds
   only the records of the first step (``runs/``, the documents and the
   pictures) and changes no input of the flow;
#. ``make handoff``, which collects the views.

The verdicts of run R4 are given in the following table.

=========================== ============================== ===============
Step                        ``pvf_sector``                 ``pvf_top``
=========================== ============================== ===============
Whole sign-off, recorded    SIGNOFF PASS, 28 passed        SIGNOFF PASS, 29 passed
Release bars                SIGNOFF PASS, 29 passed        SIGNOFF PASS, 30 passed
Own checks                  pass                           pass
Hand-off                    --                             43 files, no
                                                           missing cell
=========================== ============================== ===============

The sign-off's pending list is empty, so nothing is open at either level.

Release 1.1 (commit b056c0e, run R2) had the same RTL. Release 1.2 changes
the floorplans, the power grid, one constraint and the top's clock stages:

- the partition outline is 96.120 x 71.820 um (was 96.120 x 74.520),
  derived again from the routed area of release 1.1, so the final layout
  reads 52.1% utilization of cells, taps and macros (was 50.2%);
- the die is 424.494 x 213.840 um (was 219.240 high), aspect 1.99, with the
  same channels, edges and spine;
- the bump columns stand 22 um apart (was 30 um), so each supply net has a
  column every 44 um, and M8 is drawn at its pitch limit, 1.5 um straps of
  ``VSS`` and ``VDD`` in turn every 2.5 um; the top's IR drop falls from
  1.854% to 1.321% on ``VDD`` and from 1.966% to 1.370% on ``VSS``;
- the PLL's ``lock`` is constrained as an asynchronous level into its two
  synchronizers, which takes its 25 hold cells out;
- the top trims the lag of ``clk_ring`` behind ``clk`` at each partition on
  global routes (40.5 to 60.3 ps at SS, 20.8 to 33.3 ps at FF, inside the
  0 to 80 ps window with more than 5 ps to each end), and repairs the scan
  enable's buffer tree with its case analysis lifted.

2. Hand-off contents
====================

``make handoff`` writes the views to ``build/handoff``. Its manifest lists
every file with its size and SHA-256, the commit and the run. The folders are
given in the following table, and the integration notes (section 7) say what
each view holds and in which corner and mode.

=============== ==============================================================
Folder          Contents
=============== ==============================================================
``pvf_top``     GDS with the eight partition layouts merged and the PLL's and
                memories' LEF abstracts in their cells, cell hierarchy, LEF,
                Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF, SDC
                for ``func`` and ``shift``
``pvf_sector``  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT
                and FF, SDC for ``func`` and ``shift``
``pvf_pll``     LEF, Liberty at SS, TT and FF, simulation model, netlist stub
``budgets``     partition port budgets by mode and tree arrival targets by
                corner, generated from the partition's constraints
``timing``      flat timing across both levels with extracted parasitics, SS
                and FF, ``func`` and ``shift``, setup and hold, worst paths
``ir``          static IR drop of each rail at each level, and both summed
=============== ==============================================================

The top's GDS holds the cell hierarchy that follows (``hierarchy.txt`` of
run R4).

::

    top cell pvf_top, bounding box (0,0;424.494,213.84) um, 256 cells

    cell                                 placed  content
    pvf_sector                                8  layout, 195 child cells
    pvf_pll                                   1  abstract from LEF
      pvf_sector/fakeregfile_128x64             1  abstract from LEF
      pvf_sector/fakeregfile_64x64              2  abstract from LEF

    other cells placed in the top: 217
    abstracts filled from LEF: fakeregfile_128x64 fakeregfile_64x64 pvf_pll
    cells without layout: none

    PASS  every placed cell has a layout or an abstract

3. Figures
==========

The main figures of run R4 are given in the following table. Timing is
the sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +64.7 ps                     +50.6 ps
Setup, ``shift``               +1262.9 ps                   +511.5 ps
Hold at FF, both modes         +3.4 ps                      +5.4 ps
Hold at SS, both modes         +23.5 ps                     +20.4 ps
IR drop                        0.417% ``VDD``,              1.321% ``VDD``, 1.370%
                               0.395% ``VSS`` (limit 1%)    ``VSS``, 0.260% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.53 mW                     212.32 mW for the block
Placed cells                   15,624                       18,842, 143,834 on the die
Hold cells                     73                           264
Die                            96.120 x 71.820 um           424.494 x 213.840 um
Routed utilization             52.1% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels (own check) reads setup +37.4 ps at SS and
hold +4.6 ps at FF. The IR drop of both levels summed is 1.738% on ``VDD``
and 1.765% on ``VSS`` against 3%. The testbench on the RTL measures 486
clocks an event, 94 clocks to the vertex word and 300 clocks to the last
result.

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
Hold at FF a few ps over the 8 ps uncertainty and 5%    +3.4, +5.4 and    R4
OCV, on a memory address, scan joints and track inputs  +4.6 ps (flat)
Top hold cells that the estimate reads as removable     150 of 264        R4, C20
with 10 ps kept; no ECO removes them
Top Liberty views relate the main clock's arcs to       --                R4
``clk_ref`` and carry no multiplication by 27
DRC deck on a sample of windows in each draw            three draws a     R4
                                                        level
Hand-off SDC resolved at SS only                        --                R4
======================================================= ================= ========
