==============================
Release run R10
==============================

.. ===========================================================================
.. release_r10.rst  release 1.5 run: both resets, Gray bounds, sign-off
.. ===========================================================================

1. Runs
=======

R10 is the release run of release 1.5. The steps were run on a clean
checkout of commit 6787ba2 with an empty build folder, 8 sign-off jobs and
the flow at 8 threads unless stated, as the following table gives.

===== ========= =========================================== =====================================
Run   Commit    Steps                                       Result
===== ========= =========================================== =====================================
R10   6787ba2   ``make signoff SIGNOFF_ARGS=--record``      SIGNOFF PASS at both levels; every
                                                            own check passes (44 minutes)
R10   6787ba2   ``make -j2 release SIGNOFF_JOBS=4`` after   SIGNOFF PASS at both levels, 29 and
                the record                                  30 checks (50 minutes)
R10   6787ba2   ``make handoff THREADS=4 HANDOFF_RUN=R10``  60 files, manifest and hierarchy
                                                            listing pass (1 minute)
C45   6787ba2   top with ``TOP_PLACE_SEED=2`` on R10's      sign-off slack, electrical and
                partition, 4 threads                        clocks pass; own checks as section 6
M8    6787ba2   metal-only trial patch on R10's partition   frozen and routing checks pass
===== ========= =========================================== =====================================

No lock folder stood beside the checkout during the record, so its lock
check was not applicable at either level (27 and 28 checks passed). The
lock folder was in place for the release bars, whose lock check passed at
both levels, and ``signoff lock`` in the checkout gave LOCK PASS (17 of 17
locked files unchanged). The record wrote the figures of both levels to
``runs/signoff.csv``.

The final DEFs of R10 have the SHA-256 5a5fc747... (partition) and
fef8d54d... (top). The working build of the development checkout, made
at 8 threads from the same RTL, constraints and flow, gave the same two
files, and the metal-only trial M8 ran on that build's partition.

2. Sign-off figures
===================

The verdict lines are in ``runs/reports/signoff_r10.txt`` and those of the
release bars in ``runs/reports/release_r10.txt``. The sign-off's slack of
both levels, with 28 and 8 ps of uncertainty and 5% OCV, is given in the
following table (ps, TNS 0 everywhere).

================== ========= ========= ========= ========= ========= =========
Level, mode        Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
================== ========= ========= ========= ========= ========= =========
partition, func    +67.7     +218.3    +246.3    +20.2     +12.9     +4.67
partition, shift   +1313.5   +1552.1   +1682.2   +20.2     +12.9     +4.67
top, func          +45.0     +218.5    +285.3    +23.2     +9.9      +3.97
top, shift         +587.5    +1073.7   +1333.4   +17.3     +9.9      +3.97
================== ========= ========= ========= ========= ========= =========

The other figures are given in the following table.

============================== ============================ ============================
Figure                         ``pvf_sector``               ``pvf_top``
============================== ============================ ============================
IR drop                        0.417% ``VDD``, 0.928%       1.320% ``VDD``, 1.369%
                               ``VSS``                      ``VSS``, 0.260% ``VDDA``
IR drop, summed                --                           1.737% ``VDD``, 2.297% ``VSS``
Power at TT, workload          25.52 mW                     212.30 mW for the block
Synthesized cells              14,392 (4,056 registers)     11,282 (2,707 registers)
Placed cells                   15,784                       18,796, 145,068 on the die
Utilization                    52.4% routed                 --
SLVT                           5.4%                         6.4%
Spares, share                  234, 1.48%                   364, 1.94%
Largest spare reach            18.25 um (aoi22), limit 20   27.51 um (nand2), limit 30
Hold cells at FF               79                           225
DRC, default draw              0 judged (13,463 stock)      0 judged (268,673 stock)
LVS                            pass                         pass, ``VDDA`` separate
Mutants, all and control       100% and 95%                 93.3% and 100%
Bench                          486, 94 and 300 clocks       486, 94 and 300 clocks
============================== ============================ ============================

The mutation survivors are those of release 1.4: one in the partition's
control draw, 1 and 24 at the top. The top's bench has twelve runs with
``ring_reset_held`` (section 3). The partition's drop on ``VSS`` doubled
from R9's 0.395%: the sign-off's voltage map puts the worst cells at the
west end of the M1 rail at y 68.58 um beside a memory, where the memory
clock buffer ``memory_clock1149`` sits, and the voltage falls linearly
along that rail from x 14.7 to 11.7 um (6.49 mV at the buffer). The rail
end is a stub of the kind that run B8 removed in the histogram channel
(``runs/sector_backend.rst``); no change was made, since the check passes.

3. Both resets decided at the top
=================================

Each partition of release 1.4 decided both resets on its own, from its
ring reset and a ``clk_ring`` synchronizer of its stretched core reset. A
ring reset alone while that core reset was held, in a relock or in the
96-clock stretch after ``rst_n``, returned every partition's update
register to its defaults and its update toggle to 0, while the top kept
``ring_epoch``. Commit 96a4aff takes the decision at the top alone, from
the two ports, and carries it to each partition on ``ring_both_rst``,
which the partition registers once on ``clk_ring``. The partition's
synchronizer of its core reset is removed. The RTL change is +26/-14 lines
in four files (``pvf_clocking.v``, ``pvf_top.v``, ``pvf_sector.v``,
``sector_ring.v``). Synthesis of the partition gives 14,392 cells and
4,056 registers (release 1.4: 14,401 and 4,057), 1,489 of them on
``clk_ring``.

The bench run ``ring_reset_held`` (commit b48ab78, run T1) brings the block up
with a loaded coefficient set three times, and applies a ring reset alone
during a relock after a PLL settings load (case 1), 10 to 30 ns after
``rst_n`` rises (case 2), and 5 to 12 ns after it with ``ring_epoch`` at 0
(case 3). After the resets each case sends the empty event and three
events, has a new set accepted and sends two more events, judged by the
scoreboard as it stands, with a time-out of 3,000 clocks. Run on the RTL
of release 1.4 (commit f4e6b75) through the sign-off's bench, it fails::

    FAIL  bench  16 of 17 items passed
    ERROR at 58382.991 ns, clock 62856: time-out: 3 events still expected after 3000 clocks
    ERROR at 82525.011 ns, clock 88012: vertex mismatch, got event 0 found 0 epoch 1 bin 114 vz0 -216 peak 326 count 300 spill 00 drop 0, expected event 0 found 0 epoch 1 bin 113 vz0 -232 peak 294 count 300 spill 00 drop 0
    BENCH FAIL: stopped after 20 errors

The 20 errors all lie in case 1. With a scratch copy of the testbench that
raised the error limit and selected one case, cases 1 and 2 each gave no
results for the three events after the resets (time-out), and case 3 gave
a wrong vertex on the first event after the resets (peak 314 where 1,394
was expected). On the RTL of 96a4aff the run passes with seeds 1 to 12
and with ``+ring_ns=20`` (21 events checked, 188 us simulated, about 2 s),
and R10's bench passes all twelve runs at the top and eleven at the
partition.

4. Gray-coded counts
====================

The guard count of each partition and the drop and spill counts of the
top cross to ``clk_ring`` through two-stage synchronizers, and each can
step in every ``clk`` period. The functional constraints of both levels
now bound the data path from each Gray register to its first
synchronizer stage by 462 ps, half a ``clk`` period (commit a5a023c), and
leave the 20 ns bound on every other ``clk`` to ``clk_ring`` path. The
sign-off's crossings check passes with the partition's reset crossing of
its core reset into the ring domain removed (commit 3fa3121), since that
synchronizer no longer exists.

Flat timing applies the partition's bound to every partition copy and
reports, for each bound, its slack and a skew bound: the longest data path
with setup plus the spread of the launching clock over the Gray register
and of the capturing clock over the stage, each taken from the late
arrival of one register to the early arrival of another. R10 reads the
following (ps; one line stands for the eight partitions, which differ by
up to 1.7 ps of clock spread).

============= ========= ========= ================ =============== ========
Bound         Corner    Slack     Launch spread    Capture spread  Skew at
                                                                   most
============= ========= ========= ================ =============== ========
top           SS        +87.3     85.0             106.4           566.2
top           FF        +288.5    46.0             60.9            280.4
partition     SS        +109.5    83.5 to 85.4     108.2 to 112.8  550.7
partition     FF        +298.3    45.0 to 46.4     59.3 to 62.9    272.1
============= ========= ========= ================ =============== ========

Every skew bound lies under the 924.1 ps period. The spreads include the
5% derates of both clock paths. The fault ``gray-bound``, which tightens
the partition's bound to 10 ps, fails the check::

    FAIL  func ss: u_sector_0 Gray bound 10 ps, slack -342.5 ps, clock spreads 83.8 and 111.3 ps, skew at most 547.5 ps of 924.1

In the sign-off the Gray paths are the top's worst setup path at TT
(+218.5 ps, ``spill_count[0]``); at SS the worst path is the vertex
finder's kernel bank (+45.0 ps).

5. Own checks and the new figures
=================================

Every own check passed in R10 (scan shift at both levels, reset X at both
levels, flat timing, PLL keep-out, lock readers, IR levels, floorplan
targets, clock tree, spare cells). Flat timing reads setup +43.9 ps in
``func`` and +582.9 ps in ``shift`` at SS, and hold +3.9 ps at FF and
+13.0 ps at SS, with TNS 0.

The partition's flow and the sign-off read its 41 worst hold ends at FF
within 0.05 ps (``make hold-gap-sector``). ``make hold-gap-top`` fails on
17 of 48 ends, all in ``shift`` on port registers of the track router and
on the vertex finder's kernel bank, where the sign-off reads up to 3.74 ps
more hold than the flow; the target of 0.5 ps is the partition's.

The partition offsets of the ``clock-tree`` check in ``func`` are given in
the following table (ps; window +-60 at SS and +-40 at FF, TT reported
only).

=========== ======= ======= ======= ======= ======= =======
Partition   SS to   SS from FF to   FF from TT to   TT from
=========== ======= ======= ======= ======= ======= =======
u_sector_0  -6.4    -18.4   +9.0    +3.1    +3.0    -5.1
u_sector_1  -8.6    -17.4   +4.0    -0.1    -1.0    -6.8
u_sector_2  -2.0    +0.7    -0.3    +6.8    -2.2    +3.5
u_sector_3  -5.6    -1.0    +3.4    +11.2   -0.5    +6.1
u_sector_4  -10.1   -19.2   +5.2    +1.1    -0.8    -6.7
u_sector_5  -15.4   -23.0   +1.2    -1.7    -4.9    -9.8
u_sector_6  -0.2    +2.2    -0.2    +7.3    -1.3    +4.4
u_sector_7  -5.0    -1.7    +3.0    +10.7   -0.6    +5.5
=========== ======= ======= ======= ======= ======= =======

The ring clock lags the main clock in shift by 44.9 to 66.3 ps at SS and
27.0 to 42.9 ps at FF at the partitions' pins (window 5 to 75 ps). The
worst ``clk`` tree pin slew of the top at SS is 62.5 ps; in the partition
the memory clock buffer ``memory_clock1150`` drives its memory's clock pin
with 110.9 ps at SS, where the sign-off's limit on the registers' clock
pins (60 ps at TT) does not reach.

The hold cells at FF by the sort's class (``make hold-cells-sector`` and
``make hold-cells-top``) are given in the following table against release
1.4 (R9 and its second draw C43) and R10's second draw (C45, section 6).

====================== ========== ========== ========== ========== ========== ==========
Class                  Partition  Partition  Top, R9    Top, C43   Top, R10   Top, C45
                       R9         R10
====================== ========== ========== ========== ========== ========== ==========
data                   18         30         197        119        119        198
memory                 1          0          --         --         --         --
other                  30         22         53         75         71         73
boundary               12         13         12         12         19         12
shift, across leaves   5          14         12         18         16         19
shift, same leaf       --         --         0          0          0          0
Total                  66         79         274        224        225        302
====================== ========== ========== ========== ========== ========== ==========

No hold cell of the top in R10 or C45 is needed on a path from a partition
output to a spine register, and none on a scan path into a port register.
The data class of R10 holds 72 cells on paths from the ports (the track
inputs); 11 cells of the class are needed in ``shift`` alone at FF, and
they stay for the reason given in release 1.4's record.

6. Second placement draw
========================

C45 is the top of commit 6787ba2 built with ``TOP_PLACE_SEED=2`` on R10's
partition, in a copy of a working build with R10's DEFs (4 threads), and
run through ``make signoff-checks`` and ``make hold-cells-top`` with the
same seed, and the sign-off's slack, electrical and clocks checks
(``--only``, 4 jobs). Its DEF has the SHA-256 6b9e047e.... The sign-off
reads setup +18.7 ps in ``func`` and +526.8 ps in ``shift`` at SS, and
hold +4.64 ps at FF and +18.6 ps at SS in both modes, and the three checks
pass. The worst setup path at SS is the top's Gray bound, from
``u_track_router.drop_count[4]`` to its first synchronizer stage. Flat
timing passes with setup +18.7 ps at SS and hold +4.6 ps at FF, with the
top's Gray skew at most 637.0 ps. The partition offsets lie within -29.3
to +4.5 ps at SS, -2.4 to +13.5 ps at FF and -12.9 to +9.3 ps at TT. The
own check ``ir-levels`` fails on this draw alone, because it reads the
top's whole sign-off run, which was not made for C45. The hold cells are
302 (table in section 5), none needed from a partition output or on a scan
path into a port register.

An earlier attempt at C45 ran ``make signoff-checks`` and ``make
hold-cells-top`` without the seed, which rebuilt the top with the default
seed before the checks; its figures were discarded.

7. DRC draws
============

The DRC deck runs on a sample of windows that each draw picks. The draws
with seeds 11 and 23 ran with ``signoff run ... --only drc --seed N``, each
with its own ``--out``, on R10's layouts. The results are given in the
following table.

=============== ======= ================= =============== ===============
Configuration   Seed    Windows           Judged markers  Stock markers
=============== ======= ================= =============== ===============
pvf_sector      default 36 of 80          0               13,463
pvf_sector      11      36 of 80          0               13,553
pvf_sector      23      36 of 80          0               14,023
pvf_top         default 190 of 946        0               268,673
pvf_top         11      190 of 946        0               265,786
pvf_top         23      190 of 946        0               268,695
=============== ======= ================= =============== ===============

8. Metal-only trial on the new partition
========================================

M8 ran ``make metal-eco-trial-patch``, ``make metal-eco
PATCH=build/eco/metal_eco_trial.patch`` and ``make signoff-metal-eco`` (4
threads) on the partition of the working build, whose DEF equals R10's.
The trial patch, written by query, used 13 spares; the router reported 0
violations, and the frozen (3 of 3) and routing (6 of 6) checks passed.
The metal-only stage and its configuration therefore still serve release
1.5's partition, outside CI and ``make signoff``.

9. Continuous integration
=========================

``.ci/run`` ran on a clean clone of commit 6787ba2 with an empty ``HOME``,
beside the record run. It passed in 630 s. The steps took 12 s
(``check-model``), 315 s (``function-top``), 200 s (``function-sector``),
18 s (``ci-flow``), 39 s (``early-sector``), 11 s (``abstract-sector``)
and 35 s (``early-top``). It passed again in 658 s on a clean clone of
commit 0b7cfbf, which adds R10's records.

10. Not run or not met
======================

The hand-off's view check (``make view-timing``) fails on R10 as on
release 1.4's baseline: the outputs of ``clk_ring`` read up to 5.95 ps
(``scan_out[3]``, setup) from flat timing at SS, over the 5 ps window, and
every other port lies within it at SS and FF. ``make hold-gap-top`` fails
as section 5 gives. The second draw was not signed off whole. The sign-off
crossings check judges the structure of the Gray crossings only; the skew
between the bits is judged by flat timing as section 4 gives.
