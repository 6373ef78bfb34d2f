=================================================
Flow timing against sign-off, C12, C13 and R2
=================================================

.. ===========================================================================
.. correlation.rst  where the flow and the sign-off read timing differently
.. ===========================================================================

1. Method
=========

``make correlate`` (``flow/common/correlate.mk``) reads each routed level
with its extracted parasitics, one corner and one mode a session, with the
flow's timing aim (``flow/common/timing_summary.tcl``), and compares setup
and hold WNS and TNS and the flow's ten worst endpoints with the sign-off's
timing facts of the level's whole run (``timing/MODE/CORNER/sta.tsv``).
``flow/common/correlate.py`` writes the tables, both generated:

- ``runs/flow_signoff_timing_c12.csv``: the layouts of run C12 (commit
  6a678d2) with the aim that the flow then used, against C12's sign-off
  runs of both levels;
- ``runs/flow_signoff_timing.csv``: the layouts of run R2 (B9 and C16)
  with the flow's present reading, against R2's sign-off runs of both
  levels (made in R2's build folder after its sign-off). The figures of B8
  and C13 in section 4 come from the same table at commit fb86cb7.

A positive difference means that the sign-off reads more slack than the
flow. "Largest endpoint difference" is over the flow's ten worst endpoints
of that check.

2. Run C12: the cause
=====================

Every setup difference over 25 ps and the hold differences came from one
setting: the placement tool's default timing aim (``set_signoff_aim`` with
no option), which its hook set after the constraints at every stage. The
aim multiplies late data by a share (1.04 here, because the register
files' Liberty measures slews between other marks than the cells'), delays
late edges and hastens early ones by the coupling to neighbouring wires
(factor 2), counts stacked inputs, and lets port delays grow. The sign-off
does none of this: read with ``set_signoff_aim -off``, the same routed
partition gave 140.5 ps of setup at SS and 7.5 ps of hold at FF, against
the sign-off's 146.3 and 7.4 ps.

The largest differences in C12:

- ``pvf_top`` shift setup at SS: -47.7 ps in the flow against +244.4 ps,
  +292 ps, on the ring inputs, whose port delays the aim stretched.
- ``pvf_top`` func setup at SS: +108 ps; ``pvf_sector`` func setup at SS:
  +102 ps, on multiply-accumulate paths through full adders (the share and
  the stacked inputs).
- ``pvf_top`` shift hold at FF: +13.1 ps at the worst endpoint and +96.2 ps
  at one of the ten worst; ``pvf_sector`` hold at FF +5.5 ps. The aim's
  early edges came up to 10 ps sooner on a single wire (a -9.9 ps wire
  delay to a register file pin), which the hold repairs then padded.

The repairs therefore worked on paths that the sign-off passes: setup
sizing for 100 ps that was not needed, and hold cells on thousands of
paths (``runs/hold_cells.rst``).

3. Fix
======

The hook now ends the aim (``set_signoff_aim -off``, in ``tools/``), at
every stage of both levels, so that the flow's timing, repairs and reports
read the tables and the wires as the sign-off does. The flow keeps its own
margins where it needs them: 40 ps of setup after the partition's tree and
5 ps of hold.

4. Runs B8 and C13
==================

With the aim off, every WNS of both levels, modes and corners lies within
19 ps of the sign-off's (``runs/flow_signoff_timing.csv``):

========== ====== ====== ========================= =========================
Level      Mode   Corner Setup WNS flow / sign-off Hold WNS flow / sign-off
========== ====== ====== ========================= =========================
pvf_sector func   SS     61.1 / 65.9               24.9 / 24.9
pvf_sector func   FF     249.0 / 250.8             9.4 / 8.8
pvf_sector shift  SS     1161.4 / 1174.2           24.9 / 24.9
pvf_sector shift  FF     1619.2 / 1625.5           9.4 / 8.8
pvf_top    func   SS     32.2 / 39.3               35.9 / 26.7
pvf_top    func   FF     309.0 / 327.4             10.6 / 4.9
pvf_top    shift  SS     809.4 / 809.6             35.9 / 26.7
pvf_top    shift  FF     1427.5 / 1428.6           10.6 / 4.9
========== ====== ====== ========================= =========================

TNS is 0 on both sides everywhere. Three endpoint differences over 25 ps
remain, all at the top and all on paths with over 300 ps of setup slack:

- ``ring_out`` in shift, +99.3 ps at SS and +51.0 ps at FF. The output
  budget counts from the register nearest the mean clock arrival, and the
  two readings pick different registers: the flow's helper picks
  ``u_clocking.core_rst`` at 500 ps, the sign-off's
  ``u_track_router.drop_total[3]`` at 611 ps (SS). Both helpers come with
  the sign-off (``/opt/signoff/sdc.tcl``, one branch for the placement
  tool, one for the sign-off's timer); why their means differ was not
  found. The paths keep 1.5 ns or more on both readings.
- ``scan_lockup_0_0/D`` (the spine's lockup latch) in ``func`` at FF,
  +40.3 ps: a latch's setup check, which the two timers read differently;
  not examined further, at 309 ps of slack.

The top's hold at FF reads 5.7 ps better in the flow than in the sign-off
(10.6 against 4.9 ps); the top's hold passes run with a 5 ps margin on
placement wires, and the routed result keeps 4.9 ps. That is the one
difference that works against the sign-off, and it is under 25 ps.

5. Run R2 (B9 and C16)
======================

On the layouts of R2, after hold repair was changed to pad only the ends
that miss (``runs/hold_cells.rst``, section 4), the WNS of both levels,
modes and corners compare as follows (``runs/flow_signoff_timing.csv``):

========== ====== ====== ========================= =========================
Level      Mode   Corner Setup WNS flow / sign-off Hold WNS flow / sign-off
========== ====== ====== ========================= =========================
pvf_sector func   SS     60.9 / 65.8               24.9 / 24.9
pvf_sector func   FF     248.0 / 249.8             5.1 / 4.2
pvf_sector shift  SS     1306.7 / 1317.1           24.9 / 24.9
pvf_sector shift  FF     1684.4 / 1689.6           5.1 / 4.2
pvf_top    func   SS     40.6 / 46.3               22.2 / 22.0
pvf_top    func   FF     308.6 / 339.8             7.2 / 7.1
pvf_top    shift  SS     556.3 / 562.9             13.6 / 22.0
pvf_top    shift  FF     1311.4 / 1313.5           7.2 / 7.1
========== ====== ====== ========================= =========================

TNS is 0 on both sides everywhere. Hold now reads within 0.9 ps on both
levels at FF, where the flow's hold passes work; the flow reads the
partition's 0.9 ps higher than the sign-off, and both stay above 0. One WNS
difference exceeds 25 ps, and three endpoint differences, all on paths with
over 300 ps of setup slack:

- ``pvf_top`` setup in ``func`` at FF, +31.2 ps: the worst end in the
  flow is the spine's lockup latch ``scan_lockup_0_0/D`` (308.6 ps), which
  the sign-off reads at 355.8 ps (+47.2 ps), as in C13 (+40.3 ps). The
  flow's path report of that latch check credits no clock reconvergence
  pessimism on the closing edge, while its own time-borrowing summary of
  the same path lists 37.7 ps of it; the sign-off prints only its five
  worst paths a group, so its split of the 47.2 ps was not read. The flow
  repairs setup at SS only, where the two readings of this level differ by
  5.7 ps, so no repair acts on it; it was not changed.
- ``ring_out`` in shift, +109.1 ps at SS and +57.0 ps at FF: the output
  budget's reference register, as in C13.
- The top's shift hold at SS reads 8.4 ps lower in the flow (13.6 against
  22.0 ps, up to 18.2 ps at one track input): in shift the track inputs
  count from the ``clk_scan`` mean that the same helper picks
  (``constraints/pvf_top_shift.sdc``); the registers that the two readings
  pick were not compared, and the flow's is the lower reading.

6. Run R4 (B10 and C20)
=======================

On the layouts of release 1.2 (new outline, die and bumps, the lock
constraint and the ring lag trim), the WNS of both levels, modes and
corners compare as follows (``runs/flow_signoff_timing.csv``, regenerated
by ``make correlate`` on R4's sign-off runs and the identical layouts of
the working build):

========== ====== ====== ========================= =========================
Level      Mode   Corner Setup WNS flow / sign-off Hold WNS flow / sign-off
========== ====== ====== ========================= =========================
pvf_sector func   SS     59.2 / 64.7               23.3 / 23.5
pvf_sector func   FF     244.3 / 250.1             4.6 / 3.4
pvf_sector shift  SS     1255.3 / 1262.9           23.3 / 23.5
pvf_sector shift  FF     1664.5 / 1668.6           4.6 / 3.4
pvf_top    func   SS     37.4 / 50.6               21.4 / 20.4
pvf_top    func   FF     234.9 / 259.0             5.6 / 5.4
pvf_top    shift  SS     503.9 / 511.5             21.4 / 20.4
pvf_top    shift  FF     1292.3 / 1299.3           5.6 / 5.4
========== ====== ====== ========================= =========================

TNS is 0 on both sides everywhere. Hold reads within 1.2 ps on both levels
at FF; the flow reads the partition's 1.2 ps higher than the sign-off. No
WNS differs by more than 25 ps: the top's setup at FF in ``func`` (+24.1
ps) is again the spine's lockup latch ``scan_lockup_0_0/D``, and its setup
at SS in ``func`` reads 13.2 ps lower in the flow. The endpoint differences
over 25 ps are ``ring_out`` in shift (+117.7 ps at SS, +60.5 ps at FF), the
output budget's reference register as before.
