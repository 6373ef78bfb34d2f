=========================
Ushba-PVF design review
=========================

.. ===========================================================================
.. design_review.rst  review findings, fixes and their tests
.. ===========================================================================

1. Scope
========

The plan of Ushba-PVF was checked against the requirements before design
work, by working concrete cases through it (area and pin counts, timing
budgets across boundaries and corners, clock and power plans, and the
design's own hazards). A finding is kept only where a failing case shows it.
A second reading of the plan against the requirements added R17 to R21.
Findings marked S are serious.

2. Findings
===========

The findings, their fixes and the test or run that covers each are given in
the following table. Run names are those of the testbench's run list
(testbench test plan) and of the flow's make targets.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 20

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - R1
     - S
     - A partition holds 64 tracks of event A and event B closes 80 clocks
       after A. B's vertex is ready near L+174 while the partition scores A
       until L+363, so B's broadcast overwrites A's or is lost, and B's
       vertex word lands among A's scores.
     - The spine holds each vertex word and broadcast until the previous
       event's last score has merged. One vertex register per partition.
     - bench run ``burst`` (full event then a short one); the scoreboard
       checks every event whole and in order
   * - R2
     - S
     - The histogram memories have no reset. From an all-ones start the
       first events add onto 0xFFFF and the argmax follows the old
       contents. A core reset mid-stream leaves stale sums.
     - Zero sweep of both memories during core reset, 64 clocks in
       parallel, ``hist_ready`` low until done, inside the stretched core
       reset.
     - gate simulation from random and all-ones starts; bench runs
       ``core_reset`` and ``both_resets`` with traffic right after reset
   * - R3
     - S
     - z0 is two's complement. Taking ``z0[11:4]`` puts z0 = -1 in bin 255
       and z0 = 0 in bin 0, so a vertex near zero loses part of its peak and
       tracks across zero get a distance near 4,080.
     - Bin ``{~z0[11], z0[10:4]}``, vertex z0 in the same encoding, signed
       distance.
     - case ``directed`` (vertices at z0 = 0 and at both ends of the range);
       model unit tests
   * - R4
     - S
     - The partition has no sector number and no overflow pin, yet a 20-bit
       lane held sector, a 9-bit index, score and flag (21 bits).
     - 18-bit partition score word; the merge adds the partition number
       (21-bit lanes, ``res_data[83:0]``); the router counts spills and
       drops for the vertex word.
     - bench scoreboard checks every lane field and the vertex word flags
   * - R5
     -
     - The last update of event N and the first of N+1 hit word 32 of
       different memories four clocks apart, and a word-only compare
       forwards N's bins into N+1.
     - Forwarding matches the memory select and the word.
     - case ``directed`` (equal words across the ping-pong with the engine
       busy at ``trk_last``)
   * - R6
     - S
     - At bring-up the coefficients are loaded while ``rst_n`` is low, the
       core-side load is held in reset and lost with no sign, and the design
       runs on power-up shadows.
     - The core takes a coefficient update only out of reset; a refused
       update and the loaded epoch of each unit show in the ring status; the
       bring-up order is specified.
     - bench run ``bringup`` (update during and after core reset, status
       read back)
   * - R7
     - S
     - ``rst_ring_n`` alone, a PLL settings update in traffic, or leaving
       shift changes the PLL's static inputs under a running core.
     - PLL settings in their own register, loaded only while the core reset
       is asserted, reset only by both resets; both resets after shift.
     - bench runs ``ring_reset`` and ``bringup`` (refused PLL update); the
       PLL model drops lock when its settings change
   * - R8
     - S
     - ``ring_update`` synchronized in nine places loads one partition a
       clock before another and the kernel mid-stream, so an event mixes
       two coefficient sets.
     - One synchronization at the top opens an epoch at an event start, and
       each unit loads at the first event of the new epoch; partitions keep
       a local synchronizer for their enable and wait for it.
     - bench run ``epoch`` (update between events in flight); the
       scoreboard and the model use the epoch per event
   * - R9
     - S
     - Weight needs 32 products a track and association 40. ``N_MAC`` of 9
       to 11 still takes four clocks with idle multipliers, and at 12
       same-bin updates come every three clocks.
     - ``N_MAC`` is 8 or 12 (association 10 or 14); at 12 the histogram
       update closes every three clocks; the step in cells is recorded.
     - first synthesis cell counts per level (run record); case
       ``directed`` same-bin tracks at the chosen setting
   * - R10
     - S
     - 468 tracks over eight uniform sectors exceed 64 in some sector in
       83% of events, losing 7.5 tracks an event with a fixed buffer.
     - A full sector spills to the next partition with room; only tracks
       beyond 512 are dropped; flags in the vertex word.
     - bench run ``workload`` (spills, no drops); case ``directed``
       (a skewed event and one of over 512 tracks)
   * - R11
     -
     - Under the worst burst (64 tracks of one partition in the last 64
       clocks of a frame) the last score comes near L+548, after the event
       after next has started, so a half-ownership rule fails.
     - The association reads in write order and the ingress never
       overwrites an unread word (drop and count).
     - bench run ``burst`` (worst burst followed by a full event, no guard
       drop)
   * - R12
     -
     - ``rst_n`` pulsed for 10 clocks during a 300-track event; the router
       restarts its index and closes a 186-track event as normal.
     - After a core reset the router discards words up to and including the
       next ``trk_last``.
     - bench run ``core_reset`` (no result for the partial event)
   * - R13
     -
     - The last-score total added to 361, while the rows give 363.
     - Table corrected; latency counts from the last track word, which
       carries ``trk_last``.
     - bench run ``latency`` prints both figures
   * - R14
     -
     - 18 bunch crossings of 27 clocks are 486 clocks, not 487, so a bench
       at 487 passes a design that falls behind.
     - The bench sends events every 486 clocks and ``clk_ref`` is
       24.951 ns; the limit of 487 stays.
     - bench run ``workload``
   * - R15
     -
     - ``clk_ref`` on M7 sits under a supply-only M8 and M9 mesh with no
       room for its bump connection.
     - Opening in the mesh above the pin, stated in the integration notes.
     - floorplan check on the top
   * - R16
     -
     - The size check allows 1.5 times ``cells``, so 48,000 and 30,000 do
       not equal the estimates.
     - None. The ``cells`` settings are twice each estimate on purpose,
       because synthesis settings move the count by half.
     - sign-off size check
   * - R17
     - S
     - No port carries ``clk`` out, yet the link receiver must launch
       ``trk_*`` within 370 ps of it and the next stage capture ``res_*`` on
       it. A receiver that multiplies the bunch clock itself has an unknown
       phase, which moves with this block's tree delay between SS and FF. A
       600 ps offset puts data after the capture edge.
     - Forwarded clocks ``clk_fwd_west`` and ``clk_fwd_east`` taken from the
       balanced tree beside the port registers; the port timing is
       specified against them.
     - bench drives ``trk_*`` from ``clk_fwd_west`` and samples ``res_*``
       on ``clk_fwd_east``; generated clocks on the ports in the top's
       constraints
   * - R18
     - S
     - The status cells leave only through ``ring_out``, so reading them
       shifts every segment. After an update and before the units load, a
       status read displaces the coefficients, and the first event loads
       the displaced bits while the status reports success.
     - Each segment copies its configuration into an update register on an
       accepted update, and the shadow banks load from that register, so
       shifting for status is always safe.
     - bench run ``epoch`` (status read between the update and the first
       event)
   * - R19
     - S
     - The zero sweep needs 64 clocks of core reset, and the reset caused
       by a loss of lock has no minimum length. A 20-clock loss mid-event
       clears a third of each memory and the next event adds onto the rest.
     - A counter on ``clk`` stretches every core reset, whatever its cause,
       to 96 clocks after the last clock in which reset or loss of lock was
       seen.
     - bench run ``both_resets`` (lock forced low for 20 clocks mid-event)
   * - R20
     - S
     - An update is accepted and the weight engines load the new set at the
       first tracks. A ring reset alone before the association engines load
       returns the shift segments to defaults, and the event is scored with
       default association coefficients.
     - The update register keeps the accepted set through a ring reset
       alone; only both resets return it to defaults.
     - bench run ``ring_reset`` (ring reset between the weight and the
       association loads)
   * - R21
     - S
     - The partition ports have no timing budget and no clock arrival
       target, so each level can close against its own assumption while
       the boundary path needs more than a period.
     - One budget table for the partition ports and a target insertion
       delay per corner constrain both levels, valid in R0 and MX.
     - partition and top constraints; flat timing across both levels

3. Release 1.3.1 change
=======================

The plan of the release 1.3.1 change (specification section 2.4) was checked
in the same way before the change was made, by working it through release
1.3's RTL, flows and routed partition. E0 is the change itself. The findings
and their fixes are given in the following table, with the test or run that
covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 20

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - E0
     - S
     - The distance input saturates at 127. A track across the luminous
       region from the vertex, with high ``f0`` to ``f2``, scores at or
       above ``score_min`` and is flagged, although the network cannot
       tell its distance from 127.
     - The flag also needs ``d < 127``, carried by six new registers from
       the held distance to the score output register, in metal on the
       spares.
     - model unit tests at ``d`` = 126, 127 and beyond on both signs; bench
       case ``limit``; sign-off of the ECO configurations (run R8)
   * - E1
     - S
     - A new flop joined to a ``clk`` leaf reroutes the whole leaf net, and
       the router may move neighbouring wires, so sinks that the change
       never names can lose the partition's +0.05 ps of hold at FF (feature
       memory write data).
     - Leaves near the islands and away from the worst hold ends. Hold at FF
       and SS in both modes is compared on every sink of each joined clock
       net and through every net whose wires moved. A miss is mended in
       metal with a spare buffer, never with a new cell.
     - ``make eco-timing`` (run M4); sign-off slack of the ECO configuration
   * - E2
     - S
     - A spare flop joined to a chain on another leaf makes a shift hop with
       no hold cell. The spare scan flop has only QN, so it inverts the rest
       of its chain, and a used spare keeps its ``spare_`` name, which the
       scan check fails.
     - Each new flop goes between two chain flops of its own leaf. The chain
       description carries each chain's polarity from the trace, and the
       scan check tells used spares from unused ones by the patch, not by
       name. Its ``spare-chained`` fault is planted on an unused flop.
     - own scan shift checks on the changed design; fault ``spare-chained``;
       shift hold on each new link in ``make eco-timing`` (run M4)
   * - E3
     - S
     - The ECO's sign-off configuration named the release design file, so
       ``rtl`` and the gate-level bench would judge the patched layout
       against the old function, and the top's ``levels`` check would read
       the release partition's run.
     - Each ECO configuration has its own design file with the patched
       copies that make builds (RTL, testbench, model, cases), and the top's
       ECO configuration takes the patched partition's GDS, views and run.
     - the partition's ECO configuration fails on release 1.3's layout
       (``runs/release_r8.rst``)
   * - E4
     -
     - The veto must live about nine clocks while issues come three clocks
       apart, so a register an island is needed for each stage, and
       detecting ``d = 127`` needs about seven gates (the saturation term
       alone misses exactly 127). Used spares shorten the reach of their
       type for the next change.
     - Six registers, the fewest that the issue spacing allows, taken from
       the held distance rather than from the issue. The spare check gives
       the reach of the unused spares of each type on the changed
       partition, and the reach rule stays checked on release 1.3's
       database.
     - own spare check on both databases; README, reduced capacity
   * - E5
     -
     - CI ran 15 minutes with two steps that mutate the whole-chip
       testbench, and the ECO adds a third configuration.
     - CI runs the lock, design and bench groups with mutants on the
       partition's ECO configuration only; the top ECO configuration's
       mutants run in ``make signoff``.
     - CI time on a clean clone (``runs/release_r8.rst``)

4. Release 1.4
==============

The plan of release 1.4, which folds the release 1.3.1 change into the RTL
and mends base-layer faults that a metal change could not reach, was
checked once by reading it against release 1.3.1's records before the
work. The findings, their fixes and the run or test that covers each are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 20

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - B1
     -
     - A total of hold cells at the top rests on the placement draw: release
       1.2's stages gave 221 to 288 cells over five draws, and a balanced
       tree reaches only the global-route repair's rise and the scan padding
       into port registers.
     - Targets are set by cause, on two placement draws: no needed hold
       cell from a partition output to a spine register, and none on a scan
       path into a port register. The other classes are traced and kept
       with their reason.
     - ``make hold-cells-top`` on both draws (``runs/top_backend.rst``)
   * - B2
     - S
     - The top's repair gave the input-port registers 15 ps more hold
       uncertainty because flat timing counted the track-input budgets from
       the mean over the registers of both levels. A tree that moves the
       partitions' registers by up to 40 ps moves that mean by about 25 ps,
       so the fixed extra can fail flat hold, and the top's Liberty model
       and flat timing read different references.
     - Flat timing counts the track-input budgets from the reference
       register that the top's resolved constraints name, as the integrator
       does, and the extra uncertainty is removed.
     - own check ``flat-timing``; the check of the top's views against flat
       timing (``runs/handoff_views.rst``)
   * - B3
     -
     - The metal-only trial patch names release 1.3's nets, leaves and
       cells, which resynthesis, a new tree and new islands rename, and a
       round on an empty patch equals its start, which the frozen check
       refuses.
     - The trial patch is written by query on the routed partition (one
       spare of each type on one island, the nearest ``clk`` leaf and one
       load) and judged by the frozen-and-routing configuration outside CI.
     - run M7 (``runs/metal_eco.rst``, section 5)
   * - B4
     - S
     - A commit that folds the change into the sources with the patches
       still in ``eco/`` fails ``make eco-source``, whose ``patch
       --forward`` exits 1 on sources that already hold the change, so the
       lock could not be restored in a commit that lands.
     - One commit folds the change in and removes the patches, the ECO
       configurations and their steps from CI, ``make signoff`` and ``make
       release``. Checkouts of releases 1.3 and 1.3.1 still rebuild their
       databases and fail only the lock check (README).
     - ``signoff lock``; rebuild of 6b232e0 (``runs/release_r9.rst``)
   * - B5
     -
     - With fewer than six stages the veto samples the held distance of a
       later track, since the held distance lasts from one to three clocks
       after its issue and the score register loads nine clocks after it.
     - The RTL keeps the six stages of the patch, taken from the held
       distance (specification, section 2.4).
     - bench case ``distance_limit``; four and five stages fail it
       (``runs/eco_tests.rst``); run E1 (``runs/equiv_r131.rst``)
   * - B6
     - S
     - The flow read the partition's hold at FF on the router's own
       extraction, 12% more wire capacitance than the sign-off's, so its
       repair stopped at +2.5 ps while the sign-off read +0.05 ps.
     - The flow's hold repair and final views read the sign-off's
       extraction and repair to 1.5 ps, the 1.0 ps target plus the 0.5 ps
       that the two readings may differ.
     - ``make hold-gap-sector`` (runs B13 and B14,
       ``runs/sector_backend.rst``, section 3)

5. Release 1.5
==============

Release 1.5 mends two faults of release 1.4 that touch the RTL and the
constraints. The failing cases, their fixes and the run or test that
covers each are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 20

   * - ID
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - C1
     - S
     - Each partition decided both resets on its own, from its ring reset
       and its stretched core reset seen on ``clk_ring``. A ring reset alone
       while the core reset was still held, in a relock or in the 96-clock
       stretch after ``rst_n``, returned every partition's update register
       to its defaults and its update toggle to 0 while the top kept
       ``ring_epoch``. The banks then loaded the defaults, and after the
       next accepted update the weight engines waited for an epoch that
       never came.
     - The top decides both resets once, from its two ports, and carries
       the decision to every partition on ``ring_both_rst``, which the
       partition registers once (specification, section 4.2). The
       partition's own synchronizer of its core reset on ``clk_ring`` is
       removed.
     - bench run ``ring_reset_held``, which fails on release 1.4's RTL
       (``runs/release_r10.rst``, section 3)
   * - C2
     -
     - The Gray-coded guard, drop and spill counts crossed to ``clk_ring``
       under the 20 ns bound of every ``clk`` to ``clk_ring`` path, while
       each can step in every ``clk`` period, so a status read could return
       a count that never existed.
     - The data paths from each Gray register to its first synchronizer
       stage are bounded by half a ``clk`` period in the functional
       constraints of both levels (specification, section 4.1).
     - sign-off ``slack`` at both levels; own check ``flat-timing``, which
       also bounds the skew between the bits (fault ``gray-bound``)
