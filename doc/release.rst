==============================
Ushba-PVF release 1.3.1
==============================

.. ===========================================================================
.. release.rst  release 1.3.1 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.3.1 hands chip integration one change of function in the
partition, made in metal only on the base layers of release 1.3 (commit
6f1c16c, run R7). A score lane's ``flag`` is set only when
``score >= score_min`` and the track's distance input is below its limit,
``d < 127`` (specification, section 12). It is the commit that records run
R8, and its figures come from run R8 (``runs/release_r8.rst``):

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout with an
   empty build folder, which rebuilt release 1.3's databases from the
   unchanged sources and signed both levels off, then made the change on
   the routed partition (``make eco``), signed off both levels with their
   ECO configurations, recorded the figures of all four and ran the
   project's own checks on both designs;
#. ``make release``, the sign-off's release bars on all four
   configurations, in the same checkout and build folder after the record;
#. ``make handoff`` and ``make handoff-eco``, which collect the views of
   release 1.3 and of release 1.3.1.

The verdicts of run R8 are given in the following table.

=========================== ============== ============== ============== ==============
Step                        ``pvf_sector`` ``pvf_top``    ``pvf_sector`` ``pvf_top``
                                                          ECO            ECO
=========================== ============== ============== ============== ==============
Whole sign-off, recorded    PASS, 28       PASS, 29       PASS, 29       PASS, 30
Release bars                PASS, 29       PASS, 30       PASS, 30       PASS, 31
Own checks                  pass           pass           pass           pass
=========================== ============== ============== ============== ==============

The sign-off's pending list is empty, so nothing is open at either level.

The change is made on 23 spares of six islands of the partition: six spare
flops, fifteen gates and two tie-high cells, joined by 107 statements of
``eco/pvf_sector_metal.eco`` (``runs/eco_veto.rst``). For the integrator it
changes the following:

- the flag's function, as above; scores, indices, counts, the vertex word,
  the stream order, latencies and throughput are those of release 1.3;
- the partition's GDS, netlist and SPEF, whose wires and connections
  differ inside the partition, and its Liberty views, whose arcs differ in
  the last digits; its LEF, pins and outline are those of release 1.3;
- the partition's scan chains: six new registers are stitched into chains
  0, 1 and 2, which grow from 1,012, 1,013 and 1,013 flops to 1,013,
  1,016 and 1,015; chain 0 now shifts out inverted and chain 1 true, the
  reverse of release 1.3, and chain 2 still inverts; the hand-off's chain
  description gives each chain's order and polarity;
- the top's stream, which holds the patched partition; the top's own
  layout, netlist and views are those of release 1.3.

The change needs no new constraint and no new port.

2. Hand-off contents
====================

``make handoff`` writes the views of release 1.3 to ``build/handoff``, and
``make handoff-eco`` those that release 1.3.1 changes to
``build/handoff-1.3.1``: the patched partition's GDS, LEF, netlist, SPEF
and Liberty views, the metal patch with the round's record and the
partition's ECO sign-off report, the spare lists with the used spares
marked, the scan chain description of both levels, the top's GDS with the
patched partitions, and flat timing and IR drop with the patched
partitions (integration notes, section 7). Each folder's manifest lists
every file with its size and SHA-256, the commit and the run. The folders
of release 1.3's hand-off are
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
run R7; release 1.3.1's top GDS has the same cells).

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

The main figures of run R8 for the changed design (the ECO
configurations) are given in the following table. Timing is the
sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout. Release 1.3's
configurations read the same figures in R8, but for the partition's hold
at FF (+0.05 ps).

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +67.7 ps                     +47.9 ps
Setup, ``shift``               +1334.6 ps                   +504.7 ps
Hold at FF, both modes         +0.042 ps                    +5.5 ps
Hold at SS, both modes         +17.0 ps                     +18.1 ps
IR drop                        0.417% ``VDD``,              1.323% ``VDD``, 1.372%
                               0.395% ``VSS`` (limit 1%)    ``VSS``, 0.260% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.58 mW                     212.72 mW for the block
Placed cells                   15,818                       18,937, 145,481 on the die
Spares, used                   234, 23                      364, 0
Decap cells, area              14,488, 2,528.7 um2          75,563, 20,260.1 um2
Hold cells                     81                           471
Die                            96.120 x 71.820 um           424.494 x 213.840 um
Routed utilization             52.6% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels with the patched partitions (own check)
reads setup +37.4 ps at SS and hold +2.4 ps at FF. The IR drop of both
levels summed is 1.740% on ``VDD`` and 1.768% on ``VSS`` against 2.7%. The
ring clock lags the main clock by 43.3 to 72.6 ps at SS and 17.0 to 29.2 ps
at FF at the partitions' pins in shift. The testbench on the patched RTL
measures 486 clocks an event, 94 clocks to the vertex word and 300 clocks
to the last result, and the case ``distance_limit`` clears 288 of the 768
flags that release 1.3's rule would set. The reach of the unused spares of
each type in the changed partition is given in the following table, with
the types beyond the 20 um of the specification's section 11.1 marked as
reduced capacity for the next change.

======== =============== =========== ====================
Type     Unused (used)   Reach (um)  Capacity
======== =============== =========== ====================
inv2     12 (6)          48.60       reduced
inv4     17 (1)          17.55
buf2     18              17.15
buf4     18              17.47
nand2    15 (3)          32.86       reduced
nor2     16 (2)          32.62       reduced
aoi22    18              17.17
oai22    16 (2)          32.51       reduced
xor2     18              17.25
ao22     17 (1)          33.43       reduced
dff      12 (6)          49.76       reduced
tiehi    16 (2)          32.59       reduced
tielo    18              17.42
======== =============== =========== ====================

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
Hold at FF in the partition on the feature memory's     +0.042 ps         R8
write data, which the flow reads 2.5 ps better
Top hold cells: 471, against 264 in release 1.2, after  275 of 471        R7, C33
a placement draw whose clock tree reaches the summing   read removable
registers late; the estimate reads many as removable    with 10 ps kept
with 10 ps kept, and no ECO removes them
Extra hold for the input port registers pads the scan   27 same-leaf      C33
paths into them too                                     shift cells
Seven spare types of the partition reach beyond 20 um   49.76 um (dff)    M6, R8
after the change (reduced capacity, section 3)
The metal-only stage is written for the partition       --                M6
only
Top Liberty views relate the main clock's arcs to       --                R7
``clk_ref`` and carry no multiplication by 27
DRC deck on a sample of windows in each draw            three draws a     R7
                                                        level
Hand-off SDC resolved at SS only                        --                R7
======================================================= ================= ========
