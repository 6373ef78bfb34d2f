=============================
Ushba-PVF block specification
=============================

.. ===========================================================================
.. specification.rst  function, clocks, resets, budgets, floorplan
.. ===========================================================================

1. Design
=========

Ushba-PVF finds the primary vertex of each collision event in the
track-trigger correlator chip. Tracks enter on the west edge, one 96-bit word
per clock. A spine at the top level routes each track by its phi sector to
one of eight identical sector partitions. Each partition computes a track
weight with a small int8 network and adds it into a 256-bin z0 histogram. The
spine sums the eight histograms, convolves the sum with a three-tap kernel
and takes the argmax as the vertex. It broadcasts the vertex back, each
partition scores its tracks with an association network, and the spine
merges the scores onto the east edge behind a vertex word.

The design is built in ASAP7 as two levels. The partition ``pvf_sector`` is
hardened once and placed eight times as ``u_sector_0`` to ``u_sector_7``.
The top ``pvf_top`` holds the spine logic, the clock multiplier ``u_pll``
(cell ``pvf_pll``, a black box) and the partitions. Sectors 0 to 3 form the
north row from west to east, and sectors 4 to 7 the south row.

The main figures are given in the following table.

============================== ==============================================
Figure                         Value
============================== ==============================================
Main clock ``clk``             1.0821 GHz (0.9241 ns), 40.079 MHz x 27
Event frame                    486 clocks (18 bunch crossings)
Tracks per event               468 at most, one per clock
Tracks per partition           64 at most per event
Weight engine                  ``N_MAC`` multipliers, 8 or 12
Association engine             10 or 14 multipliers
Memories                       24, three per partition
============================== ==============================================

Ports, word formats and the ring map are given in the interface document
(Ushba-PVF interface and register map).

2. Function
===========

2.1 Track routing
-----------------

The spine registers each track word at the west pins and forms the feature
word. The sector is ``s = phi[11:9]``. The router counts, for each partition,
the tracks that it has taken in the current event. A track goes to partition
s if that partition holds fewer than 64 tracks of the event. Otherwise it
goes to the first of partitions s+1, s+2 to s+7 (modulo 8) that holds fewer
than 64, and bit s of the event's ``spill`` field is set. If all eight hold
64, the track is dropped, ``drop`` is set and ``drop_count`` counts it.

The track index is the number of tracks accepted earlier in the same event,
so it runs from 0 to 511 in arrival order. The histogram bin is
``{~z0[11], z0[10:4]}``, which puts the most negative z0 in bin 0 and z0 = 0
at the bottom of bin 128.

2.2 Weight network
------------------

Each partition computes an unsigned 8-bit weight for every track from its
features ``x0 = f0``, ``x1 = f1`` and ``x2 = f2`` (int8). With the
coefficients of section 3.3 of the interface document, all in signed
arithmetic:

.. code-block:: text

   a[j]   = 64 * wgt_b1[j] + sum over i of wgt_w1[j][i] * x[i]      (j = 0..7)
   h[j]   = min(max(a[j], 0) >> 6, 255)
   a_out  = 128 * wgt_b2 + sum over j of wgt_w2[j] * h[j]
   weight = min(max(a_out, 0) >> 7, 255)

Shifts are arithmetic and apply to non-negative values only, so they are
exact floor divisions. With the defaults every weight is 1, and the
histogram counts tracks.

2.3 Histogram
-------------

Each partition adds each track's weight into bin ``bin`` of the histogram of
the track's event, as an unsigned 16-bit sum (64 tracks of weight 255 give at
most 16,320, so no sum overflows). Two memories of 64 words hold the
histograms of alternate events of the partition, four bins a word.

The spine adds the eight partition histograms into ``S[b]`` (18 bits) for
b = 0 to 255, and convolves:

.. code-block:: text

   C[b] = kern_0 * S[b-1] + kern_1 * S[b] + kern_2 * S[b+1],   S[-1] = S[256] = 0

The vertex bin is the lowest b at which ``C[b]`` is largest, so an all-zero
histogram gives bin 0. ``peak`` is ``C[bin]``, ``vz0`` is
``{~bin[7], bin[6:0], 4'b1000}`` and ``found`` is ``peak >= peak_min``.

2.4 Association network
-----------------------

Each partition scores each of its tracks of the event with inputs
``x0 = f0``, ``x1 = f1``, ``x2 = f2`` and ``x3 = d``, where
``d = min(|z0 - vz0|, 127)`` in signed arithmetic. The network has the same
form as the weight network, with the ``asc_`` coefficients and four inputs.
Its output is ``score``, and ``flag`` is set when ``score >= score_min``
and ``d < 127``. A track with ``|z0 - vz0| >= 127`` keeps its score, index
and place in the score stream, and its flag is 0.

The distance input saturates at 127, so the network sees the same input
for a track 127 z0 units from the vertex and for one across the whole
luminous region. Without the limit such a track can be flagged as
belonging to the vertex when the other three inputs score high, so the
flag is kept for tracks whose distance the network can resolve. Release
1.3.1 made this change in metal only, and it is part of the RTL from
release 1.4.

The association engine holds the clipped distance of the track in flight
from its issue until the next issue, three clocks or more. A six-stage
pipeline on ``clk`` carries ``&d[6:0]`` from that register to the clock in
which the score register is loaded, nine clocks after the issue, and the
score output register clears the flag with it. Fewer stages would sample
the held distance of a later track, and four or five fail the testbench
case ``distance_limit``.

2.5 Event flow
--------------

A partition writes each feature word into its feature memory at address
``{half, count}``, where ``half`` is the parity of the partition's event
number and ``count`` the number of its tracks in the event so far. The
weight engine reads the words back in write order, or takes a word straight
from the input register when it is idle, and the histogram unit adds the
weight by read-modify-write. An event's updates start only after that
event's histogram memory has been streamed and cleared. When every track of
the event has been added, ``hist_ready`` rises.

When every partition is ready and the previous stream has ended, the spine
starts the stream, and every partition reads its memory out, one word per
clock, writing zero behind each read. A west tree adds sectors 0, 1, 4 and 5
and an east tree sectors 2, 3, 6 and 7, and a final adder east of the PLL
joins them. The convolution and a pipelined argmax follow.

The vertex word and the broadcast of an event wait until the last score of
the previous event has been merged, so each partition scores one event at a
time. The spine also starts a stream only after the previous event's vertex
has been broadcast, so at most one finished vertex waits at any time. Each partition reads its tracks of the event in write order, scores
them, and sends one score word for each, then ``score_last``. The spine
merges the eight streams onto four east lanes and adds the partition number.

The ingress never overwrites a feature word that either engine has not yet
read. A track that would is dropped and counted in ``guard_count``, and the
partition's count does not advance. Such a track still counts in the vertex
word's ``count`` and ``spill`` and keeps its index, but it adds no weight and
gets no score. A word counts as read once the
association engine has fetched it into its own register. Under
the frame rule of the interface document this cannot happen: the worst burst
(64 tracks of one partition in the last 64 clocks of a frame, then a full
event) stays clear of it.

2.6 Throughput and latency
--------------------------

Each partition needs at most 64 tracks x 4 clocks = 256 clocks of either
engine per event with ``N_MAC`` = 8, and 192 with ``N_MAC`` = 12, against a
frame of 486. The feature memory's read port serves the two engines on
alternate clocks.

The latency budget counts from the clock in which the last track word (with
``trk_last``) is at the west pins, with idle engines. It is given in the
following table.

========================================================= ========== ===========
Stage                                                     N_MAC = 8  N_MAC = 12
========================================================= ========== ===========
Ingress, feature extraction, sector decode                2          2
Spine transport to the partition                          2          2
Partition input register and memory bypass                1          1
Weight engine including adder tree                        7          6
Histogram read-modify-write                               4          4
Ready and start handshake                                 4          4
Histogram stream, 64 words and two registers              66         66
Transport back, half sums and final sum                   3          3
Convolution and argmax                                    4          4
Vertex word to the east pins                              2          2
**Vertex word (limit 100)**                               **95**     **94**
Vertex broadcast from the argmax to the partitions        2          4
Association of 64 tracks                                  256        192
Association pipeline, score register, merge, east pins    12         12
**Last result (limit 370)**                               **363**    **300**
========================================================= ========== ===========

A stage that needs more clocks than the table must take them from another
stage of the same path, not from the limit. The design is built with
``N_MAC`` = 12 (section 9). Its spine forms the vertex word one clock before
the broadcast leaves, so the broadcast takes 4 clocks from the argmax.

The first event of a new coefficient epoch takes up to two clocks more to
the vertex word and three more to the last result than a later event of the
same epoch, for the bank loads of the new epoch (96 and 302 clocks against
94 and 299 at ``N_MAC`` = 12). The testbench's latency run measures 94 and
300 clocks in run R9. Run L1 measures 96 and 302 on the first event of an
epoch with 64 tracks of one partition, one every 3 clocks.

3. Coefficient epochs
=====================

Every event carries a one-bit coefficient epoch. An accepted coefficient
update toggles ``ring_epoch`` in the ring domain. The top synchronizes it
into the core domain once, and the router gives the new epoch to the next
event that starts. The epoch travels in the feature word, on every
``trk_last`` and with the vertex broadcast.

Each unit loads its shadow bank from its segment's update register when it
begins the first event whose epoch differs from the one it holds: the weight
engine at the event's first track or its ``trk_last``, the vertex finder
(kernel and ``peak_min``) at the event's stream, and the association engine
at the event's vertex broadcast. So every event uses one coefficient set
throughout. Each partition also synchronizes its own ``ring_update`` pulse,
and a unit that meets a new epoch before its own synchronizer has seen the
update waits for it. While the core reset is held, every shadow bank loads
from its update register in every clock, every unit's loaded epoch follows
its own synchronized update epoch, and the router's epoch follows the
synchronized ring epoch, so no event after the reset sees a spurious new
epoch.

The loader applies an update only after the status shows every unit on the
previous epoch, and the top refuses an update that comes earlier (interface
document, section 3.4).

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are given in the following table. ``clk``, ``clk_ring`` and
``clk_scan`` are asynchronous to each other.

============ ==================================== =========== ======== ==============================
Clock        Source                               Period      Mode     Reaches
============ ==================================== =========== ======== ==============================
``clk_ref``  port near the PLL                    24.951 ns   func     the PLL reference only
``clk``      ``u_pll/clk_out``, ``clk_ref`` x 27  0.9241 ns   func     spine, partitions, memories
``clk_ring`` port, west edge                      20 ns       func     configuration ring
``clk_scan`` port, west edge                      10 ns       shift    every register
============ ==================================== =========== ======== ==============================

Two clock muxes at the top select ``clk_scan`` for both ``clk`` and
``clk_ring`` when ``test_mode`` is 1, so the PLL is bypassed in shift.

The PLL's ``lock`` output comes from its lock detector and has no timing to
``clk_out``, so it is treated as an asynchronous level. The core and ring
domains each take it through a two-stage synchronizer whose first stage is
its only reader. The delay from ``u_pll/lock`` to that first stage is bounded
by one period of the capturing clock (924 ps for ``clk``, 20 ns for
``clk_ring``), and hold is not checked on it, as for the reset ports.

The Gray-coded status counts (each partition's guard count, the top's drop
and spill counts) can step in every ``clk`` period. A status read is
coherent only if the bits of a count reach their first synchronizer stage
less than one period apart, so the data path from each Gray register to
that stage is bounded by half a period (462 ps). The other half is left for
the spread of ``clk`` over the Gray register and of ``clk_ring`` over the
stage. Every other path from ``clk`` to ``clk_ring`` is bounded by 20 ns.

4.2 Resets
----------

``rst_n`` resets the core domain and ``rst_ring_n`` the ring domain. Both
are asynchronous active-low ports, synchronized at the top in their own
domain and distributed as synchronous resets, registered again in every
partition. The core reset is also held while the synchronized PLL lock flag
is low. A counter on ``clk`` stretches every core reset, whatever its cause,
to 96 clocks after the last clock in which ``rst_n`` or lock was seen low, so
a short loss of lock still completes the zero sweep.

The minimum lengths are given in the following table.

============== ======== ====================================================
Reset          Minimum  Covers
============== ======== ====================================================
``rst_n``      100 ns   synchronizer (3 clocks); the stretch covers the rest
``rst_ring_n`` 100 ns   synchronizer and distribution, 5 ring clocks
Both together  100 ns   overlap needed to return the update registers and
                        PLL settings to their defaults. A shorter overlap
                        is taken or missed by the whole block alike, since
                        the top decides it once.
============== ======== ====================================================

The sweep takes 64 clocks. If a partition's reset is shorter, the sweep
runs on after the release with ``hist_ready`` low, so the histogram is clean
whatever the reset's length.

Ports ignore every word up to the 100th clock after the one in which
``rst_n`` rises, and take words from the 102nd (the 101st depends on the
synchronizer). These clocks cover the synchronizer, the stretch of 96 clocks
and the distribution registers.

A core reset alone drops the events in flight. The result stream stops
within 16 clocks of the reset's start, and an event cut off there ends
without ``res_last``. Every partition writes zeros
to all 64 words of both histogram memories in parallel while its reset is
held, and keeps ``hist_ready`` low until that ends. Partitions ignore tracks
while in reset. After a core reset the router discards words up to and
including the first ``trk_last`` after the reset has ended, so a partial
event is never processed. The source should follow a core reset with an
empty event, sent from the 102nd clock on. Coefficients already loaded stay
valid.

A ring reset alone returns the ring shift registers to their defaults and
clears the refused flags. It ends within five ``clk_ring`` edges of
``rst_ring_n`` rising, and the ring takes ``ring_shift`` from the sixth. The
update registers, the PLL settings and the core are unaffected.

Only both resets together return the update registers and the PLL settings
to their defaults. The top's clocking unit decides this once for the whole
block, when ``rst_ring_n`` and ``rst_n``, each synchronized on ``clk_ring``,
are both seen low at the same ``clk_ring`` edge. The decision returns the
top's update registers (``ring_epoch``, the kernel update register and the
PLL settings) to their defaults, and the same decision, taken at the same
edge from the same inputs, drives ``ring_both_rst`` of every partition. The
partition registers ``ring_both_rst`` once on ``clk_ring``, and while that
register is high its update register returns to the defaults (``wgt_b2`` =
1, ``score_min`` = 128, every other field 0) and its update toggle to 0.
Nothing else returns a partition's update register to its defaults, and a
partition does not look at its own core reset in the ring domain.

The bring-up order is ring reset release, PLL settings (``ring_update`` with
the core in reset), lock, core reset release, coefficients, then events.

4.3 Modes
---------

``func`` has ``test_mode`` 0 and ``scan_en`` 0. ``shift`` has ``test_mode`` 1
and ``scan_en`` 1, with every chain shifting at 100 MHz. With ``test_mode``
1 and ``scan_en`` 0 the logic runs on ``clk_scan`` with the memory write
enables held off, so histograms, vertices and scores are not valid. Leaving
shift requires both resets.

5. Partition budgets
====================

Both levels are constrained from one table of partition port budgets, so
that a boundary path fits in one period whichever level it is closed at.
The budgets count from the mean clock arrival at the partition's registers
and hold for every one of the eight positions, in R0 and in MX. They are
given in the following table.

======================================================== ========= ========= ===================
Ports                                                    Max       Min       Clock
======================================================== ========= ========= ===================
``trk_*``, ``hist_start``, ``vtx_*``, ``rst_n`` in       550 ps    60 ps     ``clk``
``hist_*``, ``score_*`` out                              500 ps    0 ps      ``clk``
``ring_in``, ``ring_shift``, ``ring_update`` in          8 ns pin  0         ``clk_ring``
``ring_both_rst``, ``rst_ring_n`` in, ``ring_out`` out   8 ns pin  0         ``clk_ring``
``scan_in``, ``scan_out``                                3 ns pin  0         ``clk_scan`` (shift)
======================================================== ========= ========= ===================

An input leaves a spine register and reaches the partition pin within
550 ps, which covers the register's clock-to-output delay and up to about
250 um of buffered wire. Inside the partition, 924 - 550 - 28 = 346 ps
remain from the pin to the input register beside it. An output leaves a
partition register and reaches the pin within 924 - 500 - 28 = 396 ps, and
the spine has 500 ps from the pin to its first register, which takes the
histogram and score streams straight into registers before any adder. The
minimum of 60 ps is the fastest spine launch at FF, so the partition's hold
repair does not rely on wire delay outside it. ``ring_both_rst`` has the
budget of the other ring inputs, because the top drives it from a
``clk_ring`` register of its clocking unit, as it drives ``rst_ring_n``.

The partition's clock tree targets an insertion delay of 180 ps at SS,
130 ps at TT and 100 ps at FF from its ``clk`` pin. The top's tree brings
each partition's ``clk`` pin that much ahead of the spine's own registers,
so registers on both sides of a boundary see the clock together within the
port skew that the sign-off allows. The routed partition of run B8 measures
162, 118 and 94 ps at SS, TT and FF, and its Liberty views carry those
figures, so the top balances against the views rather than the targets.

In shift, the top feeds ``clk_scan`` to both clock pins of a partition
through its ``clk`` tree and its ``clk_ring`` tree. The partition's hold
repair holds its paths from ``clk`` registers to ``clk_ring`` registers
against ``clk_ring`` arriving at its pin between 0 and 80 ps after ``clk``
arrives at its own, and the top keeps every partition's two pins inside
that window. The sign-off of the partition alone times both pins together;
flat timing of both levels checks the window. The
partition's Liberty views carry the scan input arcs, so that the top times
and pads the way from its ``scan_in`` ports to the partitions in shift.

6. Floorplan and clocking
=========================

6.1 Partition
-------------

The partition is built once as the north master (R0) with every pin on its
south edge, the spine edge, grouped by interface in the west-to-east order
of the interface document's port table. The south copies are the same
abstract in MX, which keeps the west-to-east order of the pins. The two
histogram memories stand near the spine edge facing each other (R0 and MY)
around the update and readout datapath, and the feature memory stands
beside the engines, which take the far half of the partition. The macro pins
are on M4 at one side only.

The outline follows from 52% utilization of cells, taps and macros. The
partition routes on M1 to M6, with M1 and M2 rails, M5 and M6 straps and
supply pins on M6.

6.2 Top
-------

The die is a rectangle of about 2:1 with the spine as a horizontal band
across its middle. The four north partitions stand in R0 with pins on their
south edge and the four south partitions in MX with pins on their north
edge, with channels of 12 um at most. The PLL (40 x 30 um, long side west
to east) sits at the centre of the spine with a 5 um placement halo and
routing blockages on M1 to M6 over it and its halo. M7 runs north to south,
so every signal that passes the PLL from west to east uses M2, M4 or M6
above or below it. The spine height is set by that traffic, about 230 wires
(feature bus, west half sum, west score pre-merge and control), not by its
cells.

Data flows west to east along the spine. Ingress and feature extraction sit
at the west pins, the west half sum and pre-merge between columns 0 and 1,
the clock muxes and reset synchronizers beside the PLL, and the east half
sum, final sum, convolution, argmax and final merge east of the PLL. The
result registers stand at the east pins. The top routes on M1 to M7, and M8
and M9 carry only supplies.

6.3 Clock distribution
----------------------

``clk`` leaves ``u_pll/clk_out``, passes the clock mux beside the PLL and is
balanced to the eight partition clock pins, the spine's registers and the
forwarded clock outputs. ``clk_ring`` and ``clk_scan`` enter on the west
edge. Clock gates are instantiated for the coefficient banks, the engines,
the histogram readout and the score merge.

7. Power
========

``VDD`` and ``VSS`` (0.7 V) feed the spine and partitions from an M9 bump
array. ``VDDA`` (0.7 V) feeds only the PLL, from two dedicated bumps above
it, on straps of its own that stay apart from ``VDD``. The PLL returns to
``VSS``. Each partition has M1 and M2 rails, M5 and M6 straps and supply
pins on M6, and the top joins them with M7 straps, which rise to an M8 and
M9 mesh under the bumps. The PLL draws 3 mW on ``VDDA`` and each memory
2 mW.

The bump columns stand 22 um apart and alternate ``VDD`` and ``VSS``, so
each net has a column every 44 um and no point of a partition lies more
than 22 um from a column of either net. The rows stand 30 um apart. Each
bump is a 10 um pad of three 2 um M9 fingers, and the fingers continue over
the die height as the column's straps. M8 carries the current across to the
columns on 1.5 um straps, ``VSS`` and ``VDD`` in turn every 2.5 um, the
layer's width and spacing limits. The bump grid is centred on the PLL.

The static IR-drop limit of 3% on ``VDD`` and ``VSS`` is shared as 1% inside
a partition and 2% at the top, because the drops of the two levels add.
``VDDA`` has 2% at the top. Drop is computed from the bump positions.

Every free site of the rows at both levels holds a decap cell
(``DECAPx1`` to ``DECAPx10``, RVT) or a filler cell, and the taps stay. A
decap is placed only within 25 um of a tap of its own row, and the rest
takes filler cells. Decaps go into the routed layout, and one that the
router's checker flags against the wiring is replaced by fill. Decap and
filler cells are physical only, so they are left out of the netlists and
of the utilization.

8. Test
=======

Full scan is inserted by the flow. Flops are swapped for scan flops after
the floorplan and stitched by location after global placement. Each
partition has four chains of about equal length, and the spine has a chain
of its own. At the top, chain p (0 to 7) runs through the four chains of
partition p, and chain 8 is the spine's. Lockup latches stand where a chain
crosses from one clock tree to another, and no chain ends on a
synchronizer's first stage. Clock gates take ``scan_en`` as their test
enable. The memory write enables are held off whenever ``test_mode`` is 1,
whatever ``scan_en`` is (section 4.3).

9. Size
=======

``N_MAC`` is fixed at the first synthesis, to bring the placed total nearest
207,000 cells. The cell counts at the slow corner are given in the following
table (synthesis of the RTL at its state of the first placement runs; placed
counts leave out taps and end caps).

=============================== ============= ============== ==============
Level                           N_MAC = 8     N_MAC = 12     Planned
=============================== ============= ============== ==============
``pvf_sector``, synthesized     11,668        14,425         24,000
``pvf_sector``, placed          about 12,500  15,406         24,000
``pvf_top``, synthesized        10,645        10,645         15,000
Die, placed (8 partitions)      about 117,000 about 140,000  207,000
=============================== ============= ============== ==============

Both totals lie far below the plan, because a partition needs about 14,400
cells against the 24,000 estimated. ``N_MAC`` = 12 (14 association
multipliers) is nearer the planned total and is the design's setting. No
logic is added to reach a size. The partition holds 4,056 flip-flops, of
which 1,489 are on ``clk_ring`` (the ring segment and its update register).

10. RTL freeze
==============

The RTL was frozen at the state of commit 3ffc728 for releases 1.1 to 1.3.
It was opened for release 1.4, to take the distance limit on the flag
(section 2.4) that release 1.3.1 made in metal, and for release 1.5, to
decide both resets once at the top (section 4.2). Nothing else in the RTL
changed. The testbench covers every line and branch of it. A later change
needs a reason from a report, a review or a failing test. The outlines at the freeze are given in the following table.

=========== ================= ============= ========================================
Outline     Width x height    Area          Basis
=========== ================= ============= ========================================
Partition   96.120 x 71.820   6,903.3 um2   52% utilization of cells, taps and
                                            macros in the final layout
Die         424.494 x 213.840 90,773.8 um2  four partitions, three 10 um channels,
                                            a 59.94 um spine and 5 um edges
=========== ================= ============= ========================================

The partition outline was derived again for release 1.2 from the routed
area of run R2, 3,413 um2 of cells, taps and macros with 66 hold cells. A
core of 93.960 x 69.660 um (258 rows) holds the final layout at 52.1% and
global placement at 51.2% (run B10). The outline before it, 96.120 x 74.520
um, was sized while each partition still carried about 3,700 hold cells,
and held the final layout of release 1.1 at 50.2%. The first outline,
94.176 x 72.90 um, was sized at placement and reached 56.4% routed (run
B6).

11. ECO readiness
=================

Both levels carry spare gates and decoupling capacitance in their base
layers, so that a logic fix found after tape-out can be made in the metal
layers alone.

11.1 Spare islands
------------------

Spares stand in islands, each of which holds one cell of every type in the
following table. The mix covers what a gate-level fix most often needs: an
inversion or a buffer on a net, a two-input gate, a two-by-two
and-or function, a compare bit, a new register and a constant.

======== ========================= ========================================
Type     Cell                      Use in a change
======== ========================= ========================================
inv2     ``INVx2_ASAP7_75t_R``     inversion of a signal
inv4     ``INVx4_ASAP7_75t_R``     inversion of a heavier or longer net
buf2     ``BUFx2_ASAP7_75t_R``     delay for a hold miss, or a split load
buf4     ``BUFx4_ASAP7_75t_R``     repeater on a long or heavy net
nand2    ``NAND2x1_ASAP7_75t_R``   gating or a missing term
nor2     ``NOR2x1_ASAP7_75t_R``    gating or a missing term
aoi22    ``AOI22x1_ASAP7_75t_R``   two-way select, inverted
oai22    ``OAI22x1_ASAP7_75t_R``   two-way condition, inverted
xor2     ``XOR2x2_ASAP7_75t_R``    compare or parity bit
ao22     ``AO22x1_ASAP7_75t_R``    two-way select
dff      ``SDFHx1_ASAP7_75t_R``    new register or pipeline stage
tiehi    ``TIEHIx1_ASAP7_75t_L``   constant one
tielo    ``TIELOx1_ASAP7_75t_L``   constant zero
======== ========================= ========================================

The gates and the flop are of the design's own cell types and threshold
flavour. The flop is the scan flop that every register of the design uses,
since the kit's plain flop types are barred in the flow.

Islands are placed after global placement, so that repair, the clock trees
and legalization see them. Every point of the rows, macro halos included,
lies within 20 um (x plus y) of an island in the partition and within
30 um in the top's spine, 3 um of which are left for the island's own size
and its moves in legalization. The islands take about 1 to 2% of the placed
cells. They stand in the rows only, off the memories and their halos, off
the PLL and its 5 um halo, and out of the channels between partitions.

Every input of an island's spares is held on one net from the island's own
tie-low cell, never on a rail, so that a change cuts an input free in metal.
Outputs are left open. Spare gates and tie cells are marked do-not-touch, so
that repair neither sizes nor removes them. The spare flop is left free
because a do-not-touch flop stops the clock tree builder. It is outside the
scan chains, with its clock, data, scan input and scan enable all tied low.

A change clocks a spare flop from the nearest leaf net of the tree (or
gated tree) that the RTL's register uses. The design is fully scanned, so
the new register is stitched into a chain in metal: between two chain flops
of its own leaf, with the scan input and enable taken from that link, so
that the new shift path needs no hold cell. The flop has only an inverted
output, so the rest of its chain is inverted after it, and the chain
description gives each chain's polarity. A register that cannot be
stitched is listed with its reason. The flop has no reset, so a register
that needs one takes a NAND2 or NOR2 in front of its data input with the
synchronized reset of its domain.

Instances are named ``spare_iNN_TYPE``, and the tie cell of island NN
``spare_iNN_tie`` on net ``spare_iNN_low``. The hand-off holds a list of
every spare with its cell, place and orientation for each level.

11.2 Metal-only change
----------------------

A metal-only change alters wires, vias and connections alone. It adds,
removes, moves and resizes no cell, and fill and decoupling cells count as
cells. It starts from the level's final routed database with its fill, and
only the nets whose connections change are routed again, although the
router may move the wires of their neighbours to make room. Such a change
is accepted when the sign-off's frozen check finds the base layers, the
pins and the outline of the partition equal to those of the release
database, and the routing check passes on the patched layout.
