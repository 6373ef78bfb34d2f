==============================
Ushba-PVF release 1.4
==============================

.. ===========================================================================
.. release.rst  release 1.4 contents, figures and open items
.. ===========================================================================

1. Release
==========

Release 1.4 hands chip integration new base layers of both levels. It
carries the distance limit on the score flag, made in metal in release
1.3.1 (commit 6b232e0, run R8), in the RTL (specification, section 2.4),
and mends base-layer faults that a metal change could not reach: the
partition's hold repair now reads the sign-off's extraction, the top's
``clk`` tree is held against the partitions' insertion delay with a bound
on its wire, flat timing and the top's repair count the track inputs from
one reference register, and the top's hold cells fall from 471 to
274. Its figures come from run R9 (``runs/release_r9.rst``):

#. ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 842618c
   with an empty build folder, which built both levels from the RTL, signed
   them off, recorded the figures and ran the project's own checks;
#. ``make release``, the sign-off's release bars of both levels, in the same
   checkout and build folder after the record;
#. ``make handoff``, which collects the views.

The verdicts of run R9 are given in the following table.

=========================== ============== ==============
Step                        ``pvf_sector`` ``pvf_top``
=========================== ============== ==============
Whole sign-off, recorded    PASS, 28          PASS, 29
Release bars                PASS, 29       PASS, 30
Own checks                  pass           pass
=========================== ============== ==============

The sign-off's pending list is empty, so nothing is open at either level.

For the integrator, release 1.4 changes the following against release
1.3.1:

- function: none; the flag rule of release 1.3.1 holds, now from the RTL;
- the partition's GDS, netlist, SPEF, Liberty views and LEF come from a new
  synthesis and layout, with the same outline, pins and budgets; its SPEF
  and Liberty views are timed on the sign-off's extraction;
- the top's GDS, netlist, SPEF and views come from a new layout, with the
  same die, bumps and pins;
- the scan chains: the six registers of the distance limit are stitched by
  the flow like every other register, and the hand-off carries the chain
  description of both levels, with each chain's order and polarity;
- the resolved constraints of each level and mode are written for SS, TT
  and FF, since their reference registers differ by corner;
- constraints beside the top's timing views generate ``clk`` on the view's
  ``clk_ref`` pin with ``-multiply_by 27`` (integration notes, section 7);
- fresh spare islands and their lists at both levels.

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

The main figures of run R9 are given in the following table. Timing is the
sign-off's, at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and TNS is 0 throughout.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
Setup, ``func``                +63.0 ps                     +47.8 ps
Setup, ``shift``               +1332.8 ps                   +645.5 ps
Hold at FF, both modes         +3.07 ps                     +6.36 ps
Hold at SS, both modes         +16.2 ps                     +23.1 ps
IR drop                        0.417% ``VDD``,              1.322% ``VDD``, 1.371%
                               0.395% ``VSS`` (limit 1%)    ``VSS``, 0.260% ``VDDA``
                                                            (limits 2%)
Power at TT, workload          25.54 mW                     212.38 mW for the block
Placed cells                   15,754                       18,691, 144,723 on the die
Spares                         234 (1.49%)                  364 (1.95%)
Largest spare reach            18.01 um (limit 20)          27.84 um (limit 30)
Hold cells                     66 (release 1.3: 81)         274 (release 1.3: 471)
Die                            96.120 x 71.820 um           424.494 x 213.840 um
Routed utilization             52.5% (target 52%)           --
DRC                            no judged marker             no judged marker
LVS                            pass                         pass, ``VDDA`` separate
============================== ============================ ============================

Flat timing across both levels (own check) reads setup +47.4 ps at SS and
hold +3.1 ps at FF, counting the track inputs from the reference registers
that the top's constraints name. The IR drop of both levels summed is
1.739% on ``VDD`` and 1.766% on ``VSS`` against 2.7%. The ring clock lags
the main clock by 49.9 to 72.6 ps at SS and 19.1 to 28.3 ps at FF at the
partitions' pins in shift. Each partition's registers lie within -20.5 to
+16.8 ps at SS and -5.8 to +20.6 ps at FF of the spine registers that
exchange data with it. The flow and the sign-off read the partition's 20
worst hold ends at FF of each mode within 0.06 ps. The testbench measures
486 clocks an event, and the case ``distance_limit`` passes at both levels.

The worst latencies, 96 clocks to the vertex word and 302 clocks to the last
result (limits 100 and 370), come on the first event of a new coefficient
epoch with 64 tracks of one partition, one every 3 clocks, on the RTL of
release 1.4 (run L1, ``runs/latency_epoch.rst``). The testbench's latency run
gives 94 and 300 clocks in run R9.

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
Top Liberty views with their constraints read the       7.1 ps at SS      V1
outputs of ``clk_ring`` farther than 5 ps from flat     (``scan_out``)
timing
Flat hold in shift on the top's second placement draw,  -4.4 ps at FF     C43
inside a partition, from the core reset into its
``clk_ring`` synchronizer (D pin, unused in shift)
Track-input hold cells needed in shift alone, for want  41 of 274         R9
of a shift exception with its proof
No ``clk`` tree stage held to the leaves' slew aim of   59.8 ps at SS     R9
37.5 ps at SS
The placement tool's timer reads two shift ends of the  2.2 ps            C41
top behind the ring clock mux lower than the sign-off
The metal-only stage is written for the partition       --                M7
only and extracts with the router
DRC deck on a sample of windows in each draw            three draws a     R9
                                                        level
======================================================= ================= ========
