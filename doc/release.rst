==============================
Ushba-PVF release 1.5
==============================

.. ===========================================================================
.. release.rst  release 1.5 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.5 hands chip integration new layouts of both levels. It mends
two faults of release 1.4 (commit f4e6b75, run R9). Both resets together
are now decided once, at the top, from the two ports, and carried to every
partition, so a ring reset alone during a held core reset keeps the
update registers as the specification gives (section 4.2). The data paths
of the Gray-coded status counts into the ring domain are bounded by half a
``clk`` period at both levels (section 4.1). Its figures come from run R10
(``runs/release_r10.rst``):

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 6787ba2
   with an empty build folder, which built both levels from the RTL, signed
   them off, recorded the figures and ran the project's own checks;
#. ``make release``, the sign-off's release bars of both levels, in the same
   checkout and build folder after the record;
#. ``make handoff``, which collects the views.

The verdicts of run R10 are given in the following table.

=========================== ============== ==============
Step                        ``pvf_sector`` ``pvf_top``
=========================== ============== ==============
Whole sign-off, recorded    PASS, 27       PASS, 28
Release bars                PASS, 29       PASS, 30
Own checks                  pass           pass
=========================== ============== ==============

The record ran without the lock folder beside the checkout, so its lock
check was not applicable; the release bars compared the lock and passed
it. The sign-off's pending list is empty, so nothing is open at either
level.

For the integrator, release 1.5 changes the following against release
1.4:

- function: a ring reset alone keeps the coefficients and the PLL settings
  whenever it comes, as the interface document's outcome table gives; an
  overlap of the two resets shorter than 100 ns is taken or missed by the
  whole block alike;
- the partition has a new input ``ring_both_rst`` between ``ring_update``
  and ``ring_out`` on its spine edge, timed at the pin on ``clk_ring`` like
  the other ring inputs (interface document, section 2.1);
- the GDS, netlists, SPEF, Liberty views and LEF of both levels come from a
  new synthesis and layout, with the same outlines, die, bumps and top
  pins;
- the functional constraints of both levels bound the Gray-coded counts'
  data paths into ``clk_ring`` by 462 ps, and the resolved constraints of
  the hand-off carry the bound;
- fresh spare islands, spare lists and scan chain descriptions at both
  levels.

2. Hand-off contents
====================

``make handoff`` writes the views to ``build/handoff``, with a manifest that
lists every file with its size and SHA-256, the commit and the run. The
folders are given in the following table, and the integration notes
(section 7) say what each view holds and in which corner and mode.

=============== ==============================================================
Folder          Contents
=============== ==============================================================
``pvf_top``     GDS with the eight partition layouts merged and the PLL's and
                memories' LEF abstracts in their cells, cell hierarchy, LEF,
                Liberty at SS, TT and FF with the constraints beside them,
                netlist, SPEF at SS, TT and FF, resolved SDC for ``func`` and
                ``shift`` at SS, TT and FF, spare-cell list, scan chains
``pvf_sector``  GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT
                and FF, resolved SDC for ``func`` and ``shift`` at SS, TT
                and FF, spare-cell list, scan chains
``pvf_pll``     LEF, Liberty at SS, TT and FF, simulation model, netlist stub
``budgets``     partition port budgets by mode and tree arrival targets by
                corner, generated from the partition's constraints
``timing``      flat timing across both levels with extracted parasitics, SS
                and FF, ``func`` and ``shift``, setup and hold, worst paths
``ir``          static IR drop of each rail at each level, and both summed
=============== ==============================================================

3. Figures
==========

The main figures of run R10 are given in the following table. Timing is
the sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +67.7 ps                     +45.0 ps
Setup, ``shift``               +1313.5 ps                   +587.5 ps
Hold at FF, both modes         +4.67 ps                     +3.97 ps
Hold at SS                     +20.2 ps                     +23.2 ps ``func``, +17.3 ps
                                                            ``shift``
IR drop                        0.417% ``VDD``,              1.320% ``VDD``, 1.369%
                               0.928% ``VSS`` (limit 1%)    ``VSS``, 0.260% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.52 mW                     212.30 mW for the block
Placed cells                   15,784                       18,796, 145,068 on the die
Spares                         234 (1.48%)                  364 (1.94%)
Largest spare reach            18.25 um (limit 20)          27.51 um (limit 30)
Hold cells                     79 (release 1.4: 66)         225 (release 1.4: 274)
Die                            96.120 x 71.820 um           424.494 x 213.840 um
Routed utilization             52.4% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels (own check) reads setup +43.9 ps at SS and
hold +3.9 ps at FF. The Gray bounds hold with +87.3 ps (top) and +109.5
ps (partition) of slack at SS, and the skew between the bits of each
count is at most 566.2 ps against the 924.1 ps period. The IR drop of both
levels summed is 1.737% on ``VDD`` and 2.297% on ``VSS`` against 2.7%. The
ring clock lags the main clock by 44.9 to 66.3 ps at SS and 27.0 to 42.9
ps at FF at the partitions' pins in shift. Each partition's registers lie
within -23.0 to +2.2 ps at SS and -1.7 to +11.2 ps at FF of the spine
registers that exchange data with it. The flow and the sign-off read the
partition's 20 worst hold ends at FF of each mode within 0.05 ps. The
testbench measures 486 clocks an event, and the runs ``distance_limit``
and ``ring_reset_held`` pass.

The worst latencies, 96 clocks to the vertex word and 302 clocks to the last
result (limits 100 and 370), come on the first event of a new coefficient
epoch with 64 tracks of one partition, one every 3 clocks, on the RTL of
release 1.5 (run L1, ``runs/latency_epoch.rst``). The testbench's latency run
gives 94 and 300 clocks in run R10.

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
Top Liberty views with their constraints read the       5.95 ps at SS     R10
outputs of ``clk_ring`` farther than 5 ps from flat     (``scan_out``)
timing
The top's Gray bound is the worst setup path at SS on   +18.7 ps          C45
the second placement draw
Partition drop on ``VSS`` at an M1 rail end beside a    0.928% of 1%      R10
memory, where its clock buffer sits
Track-input hold cells needed in shift alone, for want  11 of 225         R10
of a shift exception with its proof
No ``clk`` tree stage held to the leaves' slew aim of   62.5 ps at SS     R10
37.5 ps at SS
The placement tool's timer reads 17 shift ends of the   3.74 ps           R10
top lower than the sign-off
The metal-only stage is written for the partition       --                M8
only and extracts with the router
DRC deck on a sample of windows in each draw            three draws a     R10
                                                        level
======================================================= ================= ========
