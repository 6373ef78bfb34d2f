==============================
Ushba-PVF release 1.1
==============================

.. ===========================================================================
.. release.rst  release 1.1 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.1 hands the routed block to chip integration in place of release
1.0. It is commit b056c0e, and its figures come from run R2
(``runs/release_r2.rst``):

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
   577740e with an empty build folder, which rebuilt both levels from the
   RTL to GDS, ran the sign-off of the partition and of the top with its
   eight partitions, recorded their figures and ran the project's own
   checks;
#. ``make release``, the sign-off's release bars on both levels, in the
   same checkout and build folder brought to commit b056c0e, which adds
   only the records of the first step (``runs/``, the README and the
   pictures) and changes no input of the flow;
#. ``make handoff``, which collects the views.

The verdicts of run R2 are given in the following table.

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

Release 1.0 (commit b992e89, run R1) had the same RTL, constraints and
floorplans. Release 1.1 changes the flow's hold repair and the top's clock
stages: every hold repair pads only the ends that miss its margin, the top
repairs hold on global routes in one session a corner and mode, its scan
chain is reordered by clock leaf after the tree, and its ring tree delay is
measured against the specification's window. The block keeps 66 hold cells
a partition and 241 at the top, against 435 and 826 in release 1.0
(``runs/hold_cells.rst``, section 4).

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
run R2).

::

    top cell pvf_top, bounding box (0,0;424.494,219.24) um, 255 cells

    cell                                 placed  content
    pvf_sector                                8  layout, 189 child cells
    pvf_pll                                   1  abstract from LEF
      pvf_sector/fakeregfile_128x64             1  abstract from LEF
      pvf_sector/fakeregfile_64x64              2  abstract from LEF

    other cells placed in the top: 225
    abstracts filled from LEF: fakeregfile_128x64 fakeregfile_64x64 pvf_pll
    cells without layout: none

    PASS  every placed cell has a layout or an abstract

3. Figures
==========

The main figures of run R2 are given in the following table. Timing is
the sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +65.8 ps                     +46.3 ps
Setup, ``shift``               +1317.1 ps                   +562.9 ps
Hold at FF, both modes         +4.2 ps                      +7.1 ps
Hold at SS, both modes         +24.9 ps                     +22.0 ps
IR drop                        0.417% ``VDD``,              1.854% ``VDD``, 1.966%
                               0.395% ``VSS`` (limit 1%)    ``VSS``, 0.398% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.53 mW                     212.29 mW for the block
Placed cells                   15,632                       17,813, 142,869 on the die
Hold cells                     66                           241
Die                            96.120 x 74.520 um           424.494 x 219.240 um
Routed utilization             50.2% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels (own check) reads setup +40.6 ps at SS and
hold +4.8 ps at FF. The IR drop of both levels summed is 2.271% on ``VDD``
and 2.361% on ``VSS`` against 3%. The testbench on the RTL measures 486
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
Top IR drop above 90% of the 2% share: each             1.966% ``VSS``,   R2, C16
partition's current enters at its centre, and the M8    1.854% ``VDD``
straps carry it up to 24 um to a bump column
Hold at FF a few ps over the 8 ps uncertainty and 5%    +4.2, +7.1 and    R2
OCV, on scan joints between leaves and track inputs     +4.8 ps (flat)
Top hold cells on the PLL's ``lock`` into its           25 of 241         R2, C16
synchronizer, timed as synchronous from ``clk_ref``
``clk_ring`` lag behind ``clk`` in shift at the         64 to 80 ps at    R2, C16
window's edge at one partition                          SS
Top Liberty views relate the main clock's arcs to       --                R2
``clk_ref`` and carry no multiplication by 27
DRC deck on a sample of windows in each draw            three draws a     R2
                                                        level
Hand-off SDC resolved at SS only                        --                R2
======================================================= ================= ========
