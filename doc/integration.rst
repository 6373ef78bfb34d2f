===========================
Ushba-PVF integration notes
===========================

.. ===========================================================================
.. integration.rst  notes for chip integration
.. ===========================================================================

1. Hand-off views
=================

The block is handed over as the top-level GDS with the eight partition
instances, the PLL views, the partition's views and the constraints. The
Makefile builds GDS, LEF, Liberty (SS, TT and FF), netlist, SPEF and SDC
for both levels (``make handoff``, into ``build/handoff``).

The top's LEF abstract closes M1 to M9 over the die, except the opening in
M8 and M9 above ``clk_ref``. Its Liberty views are written from the
functional constraints, each corner in a session of its own. They relate
every arc of the main clock to ``clk_ref``, through the PLL's view, and carry
neither the multiplication by 27 nor the forwarded clocks as clocks. At the
chip level, ``clk`` is declared as a clock generated from ``clk_ref`` by 27,
and ``clk_fwd_west`` and ``clk_fwd_east`` as clocks generated from it on
those pins. The views carry no shift-mode arcs, since the scan ports are
held constant in the functional constraints; shift is timed on the block's
own netlist and parasitics with its shift constraints.

2. Clocks
=========

The link receiver launches the track words on the rising edge of
``clk_fwd_west``, and the next correlator stage captures the result stream
on the rising edge of ``clk_fwd_east``. Both are copies of ``clk`` taken from
the balanced tree beside the port registers, so the 370 ps input budget and
the 460 ps output budget hold against them at every corner.

``clk_ref`` enters as an M7 shape near the PLL. The M8 and M9 supply mesh
has an opening above it, where the chip's bump connection lands. The PLL's
lock detector runs on ``clk_ref``, so its views time ``lock`` from
``clk_ref`` and check the settings against it. Inside the block the lock
flag is treated as asynchronous and synchronized into the core and ring
domains. The PLL's lock time is the PLL's own figure; the simulation model
locks 16 reference periods after its settings last changed.

3. Supplies
===========

``VDD`` and ``VSS`` land on the M9 bump array. ``VDDA`` lands on two
dedicated M9 bumps above the PLL and reaches its M8 pins on straps of its
own, which stay apart from ``VDD`` through LVS. The PLL returns to ``VSS``.

4. Configuration
================

The loader follows the bring-up order of the specification (section 4.2):
ring reset release, PLL settings with the core reset held, lock, core reset
release, coefficients, then events. After a core reset the source sends one
empty event (a lone ``trk_last``) before the first real event, because the
router discards words up to and including the first ``trk_last``.

A coefficient update is taken only when the status shows every unit on the
previous epoch. An update sent earlier, or while the core is in reset, is
refused and flagged in the top segment's status.
