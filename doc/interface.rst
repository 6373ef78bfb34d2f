=====================================
Ushba-PVF interface and register map
=====================================

.. ===========================================================================
.. interface.rst  ports, word formats, ring map and arbitration outcomes
.. ===========================================================================

Ushba-PVF is the primary-vertex finder of the track-trigger correlator. This
document gives what is seen at the ports of the top level ``pvf_top`` and of
the sector partition ``pvf_sector``, the formats of every word that crosses
them, the configuration ring map, and the outcome wherever two requests meet
on one address or resource. Times are in clocks of ``clk`` (0.9241 ns) unless
a unit is given.

1. Top-level ports
==================

1.1 Port list
-------------

The ports of ``pvf_top`` are given in the following table, grouped by
interface. Budgets count from the mean clock arrival at the port registers,
except where marked pin.

======================= ===== ====== ======= ==========================================
Port                    Dir   Width  Edge    Clock and budget
======================= ===== ====== ======= ==========================================
``trk_valid``           in    1      west    ``clk``, input 370 ps
``trk_last``            in    1      west    ``clk``, input 370 ps
``trk_data``            in    96     west    ``clk``, input 370 ps
``clk_fwd_west``        out   1      west    copy of ``clk`` for the link receiver
``res_valid``           out   1      east    ``clk``, output 460 ps
``res_vertex``          out   1      east    ``clk``, output 460 ps
``res_last``            out   1      east    ``clk``, output 460 ps
``res_lane_valid``      out   4      east    ``clk``, output 460 ps
``res_data``            out   84     east    ``clk``, output 460 ps
``clk_fwd_east``        out   1      east    copy of ``clk`` for the next stage
``ring_in``             in    1      west    ``clk_ring``, 8 ns, pin
``ring_shift``          in    1      west    ``clk_ring``, 8 ns, pin
``ring_update``         in    1      west    ``clk_ring``, 8 ns, pin
``ring_out``            out   1      east    ``clk_ring``, 8 ns, pin
``scan_in``             in    9      west    ``clk_scan``, 3 ns, pin
``scan_out``            out   9      east    ``clk_scan``, 3 ns, pin
``rst_n``               in    1      west    asynchronous, active low
``rst_ring_n``          in    1      west    asynchronous, active low
``test_mode``           in    1      west    static
``scan_en``             in    1      west    static in each mode
``clk_ring``            in    1      west    50 MHz
``clk_scan``            in    1      west    100 MHz
``clk_ref``             in    1      M7      40.079 MHz, near the PLL
======================= ===== ====== ======= ==========================================

The supplies ``VDD`` and ``VSS`` land on the M9 bump array, and ``VDDA`` on
two M9 bumps above the PLL. They are not ports of the netlist.

``clk_fwd_west`` and ``clk_fwd_east`` are taken from the balanced ``clk``
tree beside the track and result port registers. The link receiver launches
``trk_*`` on the rising edge of ``clk_fwd_west``, and the next stage captures
``res_*`` on the rising edge of ``clk_fwd_east``. No reset stops them, and
they run whenever ``clk`` runs, including the PLL bypass in shift.

1.2 Track word
--------------

A track word is presented on ``trk_data`` in a clock with ``trk_valid`` high.
The design reads the fields in the following table and ignores the other
bits.

========== ======== ====================================================
Bits       Field    Meaning
========== ======== ====================================================
[11:0]     ``z0``   longitudinal impact parameter, two's complement
[23:12]    ``phi``  azimuth, unsigned; the sector is ``phi[11:9]``
[31:24]    ``f0``   first network feature, int8
[39:32]    ``f1``   second network feature, int8
[47:40]    ``f2``   third network feature, int8
[95:48]    --       not read
========== ======== ====================================================

``trk_last`` marks the last word of an event. A clock with ``trk_last`` high
and ``trk_valid`` low is an empty event, and its ``trk_data`` is not read.

The source sends at most one event in each frame of 486 clocks, and all
words of an event, from the first to the one with ``trk_last``, fall within
that frame. Words may come in any pattern within the frame. A frame may hold
no event. An event of more than 486 words lies outside normal operation. The
design accepts it, provided that no other event starts in the frame in which
it ends.

1.3 Result stream
-----------------

Each event appears on the east edge as one vertex beat, then its score
beats, the last beat carrying ``res_last``. The beat kinds are given in the
following table.

============ ============= ============== ==================== ======================
Beat         ``res_valid`` ``res_vertex`` ``res_lane_valid``   ``res_data``
============ ============= ============== ==================== ======================
idle         0             0              0000                 not defined
vertex       1             1              0000                 vertex word
score        1             0              any but 0000         up to four score lanes
end          1             0              0000                 not defined
============ ============= ============== ==================== ======================

``res_last`` is high on exactly one beat of every event, its final beat. It
is on a score beat or on an end beat. It is on the vertex beat only when the
event has no accepted tracks. Every score of the event lies between the
vertex beat and the ``res_last`` beat, both included. The next event's vertex
beat comes after the ``res_last`` beat. The order of scores within an event
is free, and so is the lane that carries each one.

1.4 Vertex word
---------------

The vertex word fills ``res_data`` on a vertex beat. Its fields are given in
the following table.

========== ================ ===========================================================
Bits       Field            Meaning
========== ================ ===========================================================
[14:0]     ``event``        event number, 0 for the first event that the router takes
                            after a core reset (the discarded words get no number), wraps
[15]       ``found``        ``peak`` is at least the ring threshold ``peak_min``
[16]       ``epoch``        coefficient epoch of the event
[24:17]    ``bin``          winning histogram bin
[36:25]    ``vz0``          vertex z0, centre of the winning bin, two's complement
[64:37]    ``peak``         convolved height of the winning bin, unsigned
[74:65]    ``count``        tracks accepted into partitions, 0 to 512
[82:75]    ``spill``        bit s: a track of sector s went to another partition
[83]       ``drop``         tracks beyond 512 were dropped
========== ================ ===========================================================

1.5 Score lane
--------------

Lane k (0 to 3) of a score beat lies in ``res_data[21k+20:21k]`` and is valid
when ``res_lane_valid[k]`` is high. Its fields are given in the following
table.

========== ============= ====================================================
Bits       Field         Meaning
========== ============= ====================================================
[20:18]    ``part``      partition that scored the track, 0 to 7
[17:9]     ``index``     track index within the event, in arrival order
[8:1]      ``score``     association score, unsigned
[0]        ``flag``      ``score`` is at least the partition's ring threshold
                         and ``d < 127`` (specification section 2.4); the
                         distance limit holds from release 1.3.1, in metal,
                         and is in the RTL from release 1.4
========== ============= ====================================================

2. Partition ports
==================

2.1 Port list
-------------

The ports of ``pvf_sector`` are given in the following table. All of them
lie on the spine edge, in this order from west to east in every copy.
Every data port is registered inside the partition, except ``hist_start``,
which passes one gate into the register that drives ``hist_ready``.

==================== ===== ====== ===========================================
Port                 Dir   Width  Use
==================== ===== ====== ===========================================
``clk``              in    1      core clock, muxed at the top
``clk_ring``         in    1      ring clock, muxed at the top
``rst_n``            in    1      core reset, synchronous to ``clk``, active
                                  low, of any length. A track sampled at the
                                  ``clk`` edge that first samples ``rst_n``
                                  high is ignored, and tracks are taken from
                                  the next edge. ``hist_*`` and ``score_*``
                                  stop within 16 clocks of ``rst_n`` falling.
``rst_ring_n``       in    1      ring reset, synchronous to ``clk_ring``, active low
``trk_valid``        in    1      feature word for this partition
``trk_last``         in    1      end of event, sent to every partition
``trk_data``         in    64     feature word
``hist_ready``       out   1      a complete histogram waits to be read
``hist_start``       in    1      start of the histogram stream
``hist_valid``       out   1      histogram word valid
``hist_data``        out   64     histogram word
``vtx_valid``        in    1      vertex broadcast
``vtx_bin``          in    8      winning bin
``vtx_epoch``        in    1      coefficient epoch of the event
``score_valid``      out   1      score word valid
``score_last``       out   1      end of the event's scores
``score_data``       out   18     score word
``ring_in``          in    1      ring data from the previous segment
``ring_shift``       in    1      ring shift enable, acts at the ``clk_ring``
                                  edge that samples it
``ring_update``      in    1      accepted update, one ``clk_ring`` pulse, acts
                                  at the ``clk_ring`` edge that samples it
``ring_both_rst``    in    1      both resets together as the top decides them,
                                  synchronous to ``clk_ring``, active high,
                                  registered once. While the register is high
                                  the update register returns to its defaults
                                  (section 3.3).
``ring_out``         out   1      ring data to the next segment
``test_mode``        in    1      test mode
``scan_en``          in    1      scan enable
``scan_in``          in    4      scan chain inputs
``scan_out``         out   4      scan chain outputs
==================== ===== ====== ===========================================

2.2 Feature word
----------------

The spine sends the feature word on ``trk_data`` to every partition, with
``trk_valid`` high only at the partition that takes the track. Its fields are
given in the following table. On a clock with ``trk_last`` high the
``epoch`` field is valid even when ``trk_valid`` is low.

========== ============= ====================================================
Bits       Field         Meaning
========== ============= ====================================================
[8:0]      ``index``     track index within the event, 0 to 511
[20:9]     ``z0``        z0, two's complement
[28:21]    ``f0``        feature 0, int8
[36:29]    ``f1``        feature 1, int8
[44:37]    ``f2``        feature 2, int8
[45]       ``epoch``     coefficient epoch of the event
[53:46]    ``bin``       histogram bin, ``{~z0[11], z0[10:4]}``
[63:54]    --            zero
========== ============= ====================================================

2.3 Histogram stream
--------------------

``hist_ready`` is high while the partition holds a complete histogram that
has not been streamed, and is low in core reset until the zero sweep ends.
The spine pulses ``hist_start`` for one clock only when every partition has
``hist_ready`` high and the previous stream has ended. ``hist_ready`` falls
in the clock after ``hist_start``. Word w (0 to 63) appears on ``hist_data``
with ``hist_valid`` high in clock 3 + w after the ``hist_start`` clock, so
the eight streams arrive aligned. Word w holds bins 4w to 4w+3, bin 4w+k in
bits [16k+15:16k], each an unsigned 16-bit sum of weights.
``hist_ready`` may rise again, for the next event, from the clock after
word 63.

2.4 Vertex broadcast
--------------------

The spine pulses ``vtx_valid`` for one clock with ``vtx_bin`` and
``vtx_epoch`` of the oldest unscored event, and only after the previous
event's last score has been merged. The partition takes the vertex z0 as
``{~vtx_bin[7], vtx_bin[6:0], 4'b1000}``.

2.5 Score stream
----------------

After a vertex broadcast the partition sends one score word with
``score_valid`` high for each track that it holds for that event, in the
order in which the tracks were written, then ``score_last`` high for one
clock with ``score_valid`` low. A partition with no tracks in the event sends
only ``score_last``. Two score words of one partition are at least three
clocks apart. The score word is bits [17:0] of the score lane in 1.5.

3. Configuration ring
=====================

3.1 Operation
-------------

The ring runs from ``ring_in`` through the top segment, then partitions 0 to
7, to ``ring_out``. Each segment is a shift register on ``clk_ring``. While
``ring_shift`` is high every bit moves one place towards ``ring_out`` in
each clock. While it is low the configuration bits hold and the status bits
capture their sources in every clock. A status bit shows a change of its
source within four ``clk_ring`` edges, and a read returns the status
captured at the edge that samples ``ring_shift`` high.

``ring_in``, ``ring_shift`` and ``ring_update`` are registered once at the
west pins, and the registered ``ring_shift`` and accepted update reach every
segment in the same clock. The ring therefore shifts at the rising edge of
``clk_ring`` after the one at which ``ring_shift`` is sampled high, and takes
the ``ring_in`` value sampled together with it. Holding ``ring_shift`` high
for L sampling edges shifts in exactly the L bits presented at those edges.
``ring_out`` shows the last bit of the ring, and after the m-th shift the bit
that stood m places before it. A ``ring_update`` pulse sampled together with
``ring_shift`` high is ignored.

Bit 0 of a segment is the flop next to its ``ring_in``, and the segment's
last bit drives its ``ring_out``. The top segment has 69 bits and each
partition segment 738, so the ring is 5,973 bits long. To load the ring the
loader shifts 5,973 bits, the bit meant for the last place of partition 7
first.

A pulse on ``ring_update`` asks for the shifted configuration to be taken.
The top decides whether it is accepted, as section 3.4 gives. On
acceptance each segment copies its configuration bits from the shift
register into its update register, which holds them until the next
accepted update. The core-clock shadow banks load from the update register,
so shifting for status never disturbs a pending load.

3.2 Top segment
---------------

The top segment's fields are given in the following table. Defaults are
those of a ring reset for the shift register, and of both resets together
for the update register and the PLL settings.

======== ================ ======= ==============================================
Bits     Field            Default Meaning
======== ================ ======= ==============================================
[0]      ``pll_lock``     --      status: PLL lock flag, synchronized
[1]      ``coef_refused`` --      status: a coefficient update was refused
[2]      ``pll_refused``  --      status: a PLL settings change was refused
[3]      ``ring_epoch``   --      status: epoch of the last accepted update
[4]      ``kern_epoch``   --      status: epoch loaded by the vertex finder
[12:5]   ``spill_count``  --      status: events that spilled, Gray code, wraps
[20:13]  ``drop_count``   --      status: tracks dropped beyond 512, Gray, wraps
[26:21]  ``pll_div``      27      PLL feedback divider
[28:27]  ``pll_bw``       1       PLL loop bandwidth
[36:29]  ``kern_0``       1       convolution tap on bin b-1, unsigned
[44:37]  ``kern_1``       2       convolution tap on bin b, unsigned
[52:45]  ``kern_2``       1       convolution tap on bin b+1, unsigned
[68:53]  ``peak_min``     1       threshold for the ``found`` flag, unsigned
======== ================ ======= ==============================================

3.3 Partition segment
---------------------

The partition segment's fields are given in the following table. Bytes are
int8 except where marked. The weight network has inputs i = 0 to 2 and
hidden nodes j = 0 to 7. The association network has inputs i = 0 to 3 and
hidden nodes j = 0 to 7.

================ ================== ======= ================================================
Bits             Field              Default Meaning
================ ================== ======= ================================================
[0]              ``wgt_epoch``      --      status: epoch loaded by the weight engine
[1]              ``asc_epoch``      --      status: epoch loaded by the association engine
[9:2]            ``guard_count``    --      status: tracks dropped by the overwrite guard, Gray
[10+8(3j+i)+:8]  ``wgt_w1[j][i]``   0       weight network, layer 1
[202+8j+:8]      ``wgt_b1[j]``      0       weight network, layer 1 bias
[266+8j+:8]      ``wgt_w2[j]``      0       weight network, layer 2
[330+:8]         ``wgt_b2``         1       weight network, layer 2 bias
[338+8(4j+i)+:8] ``asc_w1[j][i]``   0       association network, layer 1
[594+8j+:8]      ``asc_b1[j]``      0       association network, layer 1 bias
[658+8j+:8]      ``asc_w2[j]``      0       association network, layer 2
[722+:8]         ``asc_b2``         0       association network, layer 2 bias
[730+:8]         ``score_min``      128     flag threshold, unsigned
================ ================== ======= ================================================

3.4 Update acceptance
---------------------

The top takes each ``ring_update`` pulse in the ring domain and decides as
the following table gives. "Core in reset" is the core reset as seen in the
ring domain. "Pending" means that the last accepted coefficient update has
not yet been loaded by every unit, which the top takes as true until the
result stream has ended an event of the new epoch, or until a core reset,
in which every unit loads.

=================== ============ =========================== =============================
Core in reset       Pending      Coefficients                PLL settings
=================== ============ =========================== =============================
yes                 any          refused, ``coef_refused``   loaded
no                  no           accepted, epoch toggles     refused if changed, ``pll_refused``
no                  yes          refused, ``coef_refused``   refused if changed, ``pll_refused``
=================== ============ =========================== =============================

A refused flag is set by the refusal. ``coef_refused`` is cleared by the next
accepted coefficient update and ``pll_refused`` by the next PLL settings load
(an update while the core is in reset), and both by a ring reset.
``spill_count``, ``drop_count`` and every partition's ``guard_count`` are
cleared by the core reset. An accepted coefficient update reaches every
partition as one pulse on its ``ring_update`` port.

4. Outcomes where requests meet
===============================

The following table gives the outcome wherever two requests can meet on one
address or resource.

======================================= ============================================================
Case                                    Outcome
======================================= ============================================================
Two tracks of one event in one bin      Both weights are added. The second update reads the first
                                        one's result through forwarding, whatever their spacing.
Equal words across the ping-pong        The last update of event N and the first of event N+1 hit
                                        the same word of different memories. Each lands in its own
                                        memory, and neither sees the other's data.
Update and stream on one memory         Never: an event's updates start only after its memory has
                                        been streamed and cleared.
Score order within an event             Free. Every score appears exactly once.
Vertex behind the previous event        The vertex beat and broadcast of event N+1 wait until the
                                        ``res_last`` beat of event N.
Feature word over an unread word        The track is dropped, ``guard_count`` counts it, and the
                                        word is not written. Other tracks are unaffected. The
                                        association engine fetches an event's first word once the
                                        weight engine has finished that event, so the first track
                                        written over that word is kept and counts as written.
Sector full                             The track goes to the next partition, in index order with
                                        wrap, that holds fewer than 64 tracks of the event.
All partitions full                     The track is dropped, ``drop`` is set in the vertex word and
                                        ``drop_count`` counts it.
Ring update during core reset           Coefficients refused and flagged, PLL settings loaded.
Ring update with a load pending         Refused and flagged.
PLL settings change in traffic          Refused and flagged, the PLL keeps its settings.
Ring reset alone                        Shift registers return to defaults. Update registers,
                                        pending, PLL settings and the core keep their state.
Core reset alone                        Events in flight are lost. Coefficients stay loaded. The
                                        router discards words up to and including the next
                                        ``trk_last``.
Both resets together                    Everything returns to defaults.
Tracks during core reset                Ignored.
``ring_shift`` during ring reset        Ignored.
======================================= ============================================================
