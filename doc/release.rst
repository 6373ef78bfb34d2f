==============================
Ushba-PVF release 1.0
==============================

.. ===========================================================================
.. release.rst  release 1.0 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.0 hands the routed block to chip integration. It is commit
b992e89, and its figures come from run R1, which was made from a
clean checkout of that commit with an empty build folder:

#. ``make signoff SIGNOFF_ARGS=--record``, which rebuilds both levels from
   the RTL to GDS, runs the sign-off of the partition and of the top with
   its eight partitions, records their figures and runs the project's own
   checks,
#. ``make release``, the sign-off's release bars on both levels,
#. ``make handoff``, which collects the views.

The verdicts of run R1 are given in the following table.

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
run R1).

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

3. Figures
==========

The main figures of run R1 are given in the following table. Timing is
the sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +65.9 ps                     +39.3 ps
Setup, ``shift``               +1174.2 ps                   +809.6 ps
Hold at FF, both modes         +8.8 ps                      +4.9 ps
IR drop                        0.417% ``VDD``,              1.855% ``VDD``, 1.966%
                               0.395% ``VSS`` (limit 1%)    ``VSS``, 0.398% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.53 mW                     212.31 mW for the block
Placed cells                   16,001                       19,073, 147,081 on the die
Die                            96.120 x 74.520 um           424.494 x 219.240 um
Routed utilization             50.5% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels (own check) reads setup +32.2 ps at SS and
hold +9.4 ps at FF. The IR drop of both levels summed is 2.272% on ``VDD``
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
Top IR drop above 90% of the 2% share: each             1.966% ``VSS``,   R1, C13
partition's current enters at its centre, and the M8    1.855% ``VDD``
straps carry it up to 24 um to a bump column
Top hold repaired on placement wires, scan chain        826 hold cells,   R1, C13
stitched by location before the tree                    +4.9 ps at FF
Partition hold cells with more slack than their delay   about 330 of 435  R1, B8
on the extracted routes
Top Liberty views relate the main clock's arcs to       --                R1
``clk_ref`` and carry no multiplication by 27
DRC deck on a sample of windows in each draw            three draws a     R1
                                                        level
Hand-off SDC resolved at SS only                        --                R1
======================================================= ================= ========
