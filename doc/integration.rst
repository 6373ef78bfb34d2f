===========================
Ushba-PVF integration notes
===========================

.. ===========================================================================
.. integration.rst  notes for chip integration
.. ===========================================================================

1. Design
=========

Ushba-PVF is the primary-vertex finder of the track-trigger correlator chip,
built in ASAP7 with a main clock of 1.082 GHz. The block ``pvf_top`` holds
the spine logic, eight instances of the hardened sector partition
``pvf_sector`` and the clock multiplier ``u_pll`` (cell ``pvf_pll``), a
black box whose views the project writes from the PLL team's figures.
Tracks enter on the west edge and results leave on the east edge. The
configuration ring runs on a clock of its own, and scan shift bypasses the
PLL.

Both levels are signed off in run R10, the release run of release 1.5,
which rebuilt the layouts of the release's working build exactly, so
figures measured on that build hold for the release. The hand-off views
are built from R10, whose figures are given in the README and the release
note.
Every
other figure in these notes names the run that made it. Function, clocks
and resets are specified in the Ushba-PVF block specification, and ports,
word formats and the ring map in the Ushba-PVF interface and register map.

2. Outline
==========

The block is a rectangle of 424.494 x 213.840 um with its origin at the
lower-left corner (0, 0). All views describe it in R0, and every position in
these notes is in block coordinates in um. The spine runs west to east
between y = 76.950 and 136.890 um and holds every signal port and the PLL.
The instances stand as the following table gives, each origin being the
lower-left corner of the placed outline (partition 96.120 x 71.820 um, PLL
40 x 30 um) in the layout of run C33. Sector n + 4 lies below sector n.

================================ ========== ============================== ===========
Instances                        Cell       Origin (um)                    Orientation
================================ ========== ============================== ===========
``u_sector_0`` to ``u_sector_3`` pvf_sector x 5.040, 111.168, 217.248 and  R0
                                            323.376, y 136.890
``u_sector_4`` to ``u_sector_7`` pvf_sector x as above, y 5.130            MX
``u_pll``                        pvf_pll    x 192.256, y 91.800            R0
================================ ========== ============================== ===========

The partitions route on M1 to M6 and the top on M2 to M7. M8 and M9 carry
only supplies. The PLL has a 5 um placement halo, and routing blockages on
M1 to M6 cover it and its halo from (187.256, 86.800) to (237.256, 126.800).
The PLL keep-out check passes on the layout of run R10. The top's LEF blocks M1 to
M9 over the whole die except the opening above ``clk_ref`` (section 4.2), so
the chip routes nothing across the block.

The signal ports stand on the west edge (x = 0) and the east edge
(x = 424.494 um) between y = 78.992 and 134.800 um, on M4 and M6. The west
edge takes every input but ``clk_ref`` (116) and ``clk_fwd_west``, and the
east edge the other 102 outputs. Their order along the edge is the pin
placer's, and the LEF gives each position.

3. Bumps and supplies
=====================

The supply bumps form a regular M9 array centred on the PLL. The top's
floorplan (``flow/pvf_top/bumps.tcl``) derives it from the die and the PLL's
placement with the pitch, pad and margin set in ``flow/pvf_top/config.mk``.
It writes every bump by name, net and centre to the bump record
``build/pvf_top/bumps.tcl``, and the feed points of the drop analysis to
``build/pvf_top/power_sources.toml``, which ``make signoff-top`` holds equal
to the sources of the top's sign-off configuration. The array of the C33
layout is given in the following table.

=============== =============================================================
Item            Value
=============== =============================================================
Pitch           22.0 um in x, 30.0 um in y
Columns         18, c = 0 to 17, centre x = 25.256 + 22 c um
Rows            7, r = 0 to 6, centre y = 16.800 + 30 r um
Name            ``bump_r_cc`` (``bump_3_08`` is row 3, column 8)
Pad             10 x 10 um on M9, three fingers of 2 um at x - 4, x and x + 4
Nets            ``VDD`` in even columns, ``VSS`` in odd columns
Count           62 ``VDD``, 61 ``VSS``, 2 ``VDDA``, 1 site for ``clk_ref``
=============== =============================================================

Row 3 passes through the PLL's centre (212.256, 106.800 um), and columns 8
and 9 stand on either side of it. Three sites of that row differ from the
column rule, as the following table gives.

============= =========== ========= ========= ===============================
Site          Net         x (um)    y (um)    Use
============= =========== ========= ========= ===============================
``bump_3_07`` ``clk_ref`` 179.256   106.800   chip's ``clk_ref`` connection
``bump_3_08`` ``VDDA``    201.256   106.800   PLL supply, over the PLL
``bump_3_09`` ``VDDA``    223.256   106.800   PLL supply, over the PLL
============= =========== ========= ========= ===============================

The fingers of each ``VDD`` and ``VSS`` pad continue as M9 straps over the
height of the die, so every M9 strap carries one net. M8 straps of 1.5 um,
``VSS`` and ``VDD`` in turn every 2.5 um, join them to the M7 straps, which
land on the partitions' M6 supply pins in
both orientations. ``VDDA`` (0.7 V) runs from its two bumps on M9 straps of
its own down to the PLL's three M8 bars, and no ``VDD`` metal passes over the
PLL or its halo above M6. ``VDDA`` stays a separate net through LVS, and the
PLL returns to ``VSS``, which is joined across the PLL on M7 and M8. The
supplies are not ports of the netlist, and the layout carries each pad as a
pin shape of its net.

The static IR-drop limit of 3% on ``VDD`` and ``VSS`` is divided as 1% inside
a partition and 2% at the top, and ``VDDA`` has 2% at the top (the Ushba-PVF
block specification, section 7). Run R10 gives 0.417% on ``VDD`` and 0.928%
on ``VSS`` in the partition, and 1.320% on ``VDD``, 1.369% on ``VSS``
and 0.260% on ``VDDA`` at the top, and 1.737% and 2.297% of 3% for
the two levels summed. The worst nodes are the partitions ``u_sector_4``
(``VDD``) and ``u_sector_7`` (``VSS``), whose current the sign-off draws at
their centres.

4. Clocks
=========

4.1 Clock list
--------------

The clocks at the block's ports are given in the following table. ``clk``,
``clk_ring`` and ``clk_scan`` are asynchronous to each other, and every clock
carries 28 ps of setup and 8 ps of hold uncertainty with 5% OCV.

================ ===== ========== ====== ========================================
Clock            Dir   Period     Mode   Source and use
================ ===== ========== ====== ========================================
``clk_ref``      in    24.951 ns  func   bunch clock, 40.079 MHz, PLL only
``clk``          --    0.9241 ns  func   ``u_pll/clk_out``, ``clk_ref`` x 27
``clk_ring``     in    20 ns      func   configuration ring, west edge
``clk_scan``     in    10 ns      shift  every register, west edge
``clk_fwd_west`` out   as ``clk`` both   copy of ``clk`` for the link receiver
``clk_fwd_east`` out   as ``clk`` both   copy of ``clk`` for the next stage
================ ===== ========== ====== ========================================

Two clock muxes beside the PLL select ``clk_scan`` for both ``clk`` and
``clk_ring`` while ``test_mode`` is 1, so the PLL is bypassed in shift and
the forwarded clocks then copy ``clk_scan``.

4.2 Reference clock and PLL
---------------------------

``clk_ref`` enters as an M7 pin of 0.544 x 1.088 um centred at
(178.576, 106.800), on the M7 track nearest the ``clk_ref`` site that clears
the M7 supply straps. The M8 and M9 mesh leaves a 14 x 14 um opening above
it, from (172.256, 99.800) to (186.256, 113.800), which is the site's 10 um
pad with 2 um on every side. No supply strap enters the opening. The chip's
bump connection lands there and must reach the pin with M9 and M8 shapes
and vias inside the opening. The LEF keeps the opening and blocks M8
and M9 everywhere else over the die.

The PLL multiplies ``clk_ref`` by ``pll_div`` and takes ``pll_div`` and
``pll_bw`` from the ring. Their defaults after both resets, 27 and 1, give
1.082 GHz from the bunch clock. The PLL samples its settings on ``clk_ref``,
and they change only while the core is held in reset, so its views check
the settings against ``clk_ref``. The lock detector gives ``lock`` no timing
to ``clk_out``, so the block takes it as an asynchronous level: a two-stage
synchronizer in the core and in the ring domain, whose first stage is its
only reader, with the delay to that stage bounded by one period of the
capturing clock and hold not checked. The core reset is held while the
synchronized flag is low. The lock
time is a figure of the PLL team. The simulation model locks 16 reference
periods after its settings last changed.

4.3 Forwarded clocks
--------------------

``clk_fwd_west`` and ``clk_fwd_east`` are taken from the balanced ``clk``
tree beside the track and result port registers. The link receiver launches
``trk_*`` on the rising edge of ``clk_fwd_west``, and the next stage captures
``res_*`` on the rising edge of ``clk_fwd_east``. No reset stops them, and
they run whenever ``clk`` runs. The track and result budgets of section 5 are
timed both against the mean ``clk`` arrival at the port registers and against
the forwarded clock at its pin, so they hold for the chip against the
forwarded clocks. Run R10 passes both in both modes.

5. Port budgets
===============

The budgets of the top-level ports are given in the following table. "Mean"
counts from the mean clock arrival at the port registers and "pin" from the
clock's edge at its own port. Every minimum is 0. The ports are listed in the
Ushba-PVF interface and register map, section 1.1.

============================================ ==== ================================ ====== ==============================
Ports                                        Dir  Functional reference             Max    Shift reference and max
============================================ ==== ================================ ====== ==============================
``trk_valid``, ``trk_last``, ``trk_data``    in   ``clk`` mean, ``clk_fwd_west``   370 ps ``clk_scan`` mean,
                                                  pin                                     ``clk_fwd_west`` pin, 370 ps
``res_*`` (91 outputs)                       out  ``clk`` mean, ``clk_fwd_east``   460 ps ``clk_scan`` mean,
                                                  pin                                     ``clk_fwd_east`` pin, 460 ps
``ring_in``, ``ring_shift``, ``ring_update`` in   ``clk_ring`` pin                 8 ns   ``clk_scan`` mean, 8 ns
``ring_out``                                 out  ``clk_ring`` pin                 8 ns   ``clk_scan`` mean, 8 ns
``scan_in[8:0]``                             in   held at 0                        --     ``clk_scan`` pin, 3 ns
``scan_out[8:0]``                            out  ``clk_ring`` mean                3 ns   ``clk_scan`` pin, 3 ns
============================================ ==== ================================ ====== ==============================

``rst_n`` and ``rst_ring_n`` are asynchronous. The delay from each port to
the first stage of its synchronizers is held within one period of the
receiving clock (924 ps on ``clk``, 20 ns on ``clk_ring``, 10 ns in shift),
and hold is not checked there. Inside the block, the data paths of the
Gray-coded status counts into the ring domain are bounded by 462 ps in the
functional constraints of both levels, and flat timing reports the skew
between their bits (the Ushba-PVF block specification, section 4.1).
``test_mode`` is static, and ``scan_en`` is
static within each mode. The budgets assume a ``BUFx4_ASAP7_75t_R`` driving
every input, 10 fF on every ``res_*`` output and 4 fF on the other outputs.

The partition's port budgets hold in all eight positions, in R0 and MX
(the Ushba-PVF block specification, section 5).

The mean clock arrival of a top port budget is that of the top's own
registers, with each partition as its timing view, and the resolved
constraints of the hand-off name the register nearest that mean at each
corner (``-reference_pin``). The integrator times the block against that
register. From release 1.4 the block's own flat timing of both levels
(``timing/``) counts the budgets from the same register, not from the
mean over the registers of both levels, which moves with the partitions'
own trees.

6. Resets and bring-up
======================

6.1 Resets
----------

Both resets are active low, synchronized in every domain that they reach and
distributed as synchronous resets. Their minimum lengths and effects are
given in the following table (the Ushba-PVF block specification,
section 4.2).

============== ======= ========================================== ===============================
Reset          Minimum Returns to defaults                        After release
============== ======= ========================================== ===============================
``rst_n``      100 ns  core, histogram memories (zero sweep)      ports take words from the
                                                                  102nd clock after the one in
                                                                  which ``rst_n`` rises
``rst_ring_n`` 100 ns  ring shift registers, refused flags        ring takes ``ring_shift`` from
                                                                  the sixth ``clk_ring`` edge
Both together  100 ns  also the update registers and the PLL      as for each alone
                       settings
============== ======= ========================================== ===============================

A counter on ``clk`` stretches every core reset to 96 clocks after the last
clock in which ``rst_n`` or the lock flag was low, so a short loss of lock
still completes the zero sweep. Ports ignore every word up to the 100th clock
after the one in which ``rst_n`` rises, and take words from the 102nd (the
101st depends on the synchronizer). ``clk_ring`` must run while
``rst_ring_n`` is low, since its 100 ns cover five ring clocks.

The block decides both resets together once, at the top, from its two
ports seen low at the same ``clk_ring`` edge, and that one decision returns
every update register and the PLL settings to their defaults. An overlap
shorter than 100 ns may be taken or missed, but by the whole block alike.

6.2 Bring-up order
------------------

The loader brings the block up in the following order.

#. With ``clk_ref`` and ``clk_ring`` running and ``test_mode`` and
   ``scan_en`` low, hold ``rst_n`` and ``rst_ring_n`` low together for at
   least 100 ns. This loads the default PLL settings.
#. Release ``rst_ring_n`` and keep ``rst_n`` low.
#. Shift the PLL settings, if other than the defaults, into the top segment
   and pulse ``ring_update`` while ``rst_n`` is still low. The PLL takes new
   settings only while the core is in reset.
#. Wait until the ``pll_lock`` status bit of the top segment is set.
#. Release ``rst_n``.
#. Shift the coefficients through the whole ring (5,973 bits) and pulse
   ``ring_update``.
#. Send one empty event (a lone ``trk_last``) from the 102nd clock after the
   one in which ``rst_n`` rose, then events, at most one in each frame of 486
   clocks.

The empty event is needed after every core reset, because the router
discards words up to and including the first ``trk_last`` after the reset
ends. An empty event sent before the 102nd clock may be ignored, and the
router then discards the next event in its place. The ring map and the rules
for accepting an update are given in the Ushba-PVF interface and register
map, sections 3.1 to 3.4. A coefficient update is taken only when the status
shows every unit on the previous epoch.
An update sent earlier, or while the core is in reset, is refused and flagged
in the top segment's status, and so is a PLL settings change while the core
runs.

6.3 Resets in operation
-----------------------

A core reset alone drops the events in flight. The result stream stops
within 16 clocks of the reset's start, an event cut off there ends without
``res_last``, and coefficients already loaded stay valid. The source then
continues from step 7. A ring reset alone leaves the update registers, the
PLL settings and the core as they are. Leaving shift requires both resets,
after which bring-up starts again from step 1.

7. Hand-off views
=================

``make handoff`` collects the views under ``build/handoff``. The folders
``pvf_top`` and ``pvf_sector`` hold the same set for their level, as the
following table gives, where ``LEVEL`` stands for the level's name. Every
file comes from the routed layout of the release run.

=========================== ========== ====== =======================================
File                        Corner     Mode   Contents
=========================== ========== ====== =======================================
``LEVEL.gds``               --         --     routed layout
``LEVEL.lef``               --         --     physical abstract
``LEVEL_{ss,tt,ff}.lib``    SS, TT, FF func   timing model, one file a corner
``LEVEL.v``                 --         --     final netlist, scan chains stitched, no fill or decap cells
``LEVEL_{ss,tt,ff}.spef``   SS, TT, FF --     extracted parasitics, one file a corner
``LEVEL_MODE_CORNER.sdc``   SS, TT, FF both   constraints of ``func`` or ``shift``, resolved from the layout at the corner
=========================== ========== ====== =======================================

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.7 V and
25 C, FF at 0.77 V and 0 C. Each Liberty corner is written in a session of
its own with only that corner's views loaded, from the functional constraints
without the driving cell, on the level's clock tree and extracted
parasitics. The kit has one set of extraction rules, so the three SPEF files
of a level hold the same extraction. From release 1.4 the files of both
levels are extracted as the sign-off extracts them, with the platform's
rules and via values, and the Liberty views are timed on them. The
constraint files are written out resolved from the layout, so that they
stand alone without the sign-off's procedures: each budget that counts from the mean clock arrival names the
register nearest that mean (``-reference_pin``). Each mode and corner is
resolved in a session of its own with that corner's views, as the sign-off
times them, and a timer must read the file of the corner that it times
(``pvf_top_func_ff.sdc`` at FF, say). On the release 1.4 layouts (run V1)
the reference registers differ at SS, TT and FF in all four files, and no
other line differs, so none of them is corner-independent. The top's
Liberty views carry no shift arcs, because the scan inputs are held at 0 in
the functional constraints, so shift is timed on the netlist with the shift
constraints.

The top's Liberty views relate every arc of ``clk`` to the ``clk_ref`` pin,
because the PLL inside multiplies ``clk_ref`` by 27. The constraints beside
them (``pvf_top_view_CORNER.sdc``) state that multiplication. They are
written for the view placed as ``u_pvf_top`` in a wrapper with the block's
own ports, and the integrator changes that instance path to the chip's. They
hold the following.

* ``clk_ref`` at its port, and ``clk`` generated on ``u_pvf_top/clk_ref``
  with ``-multiply_by 27``, from which the forwarded clocks are generated at
  their ports, as in the block's own constraints.
* The track and result budgets of section 5, with each budget that counts
  from a reference register turned into a budget from the clock edge: the
  register's clock arrival at the corner is added to an input budget and
  taken off an output budget, the late arrival for setup and the early one
  for hold.
* On every port budget, the common clock path credit that flat timing
  removes on the port's worst path, because the view cannot see the clock
  path that the port's registers share with the reference register or the
  forwarded clock (up to 98.4 ps at SS and 45.1 ps at FF in run V1).
* The 5% derates on cell and net delays only, because the view's delay arcs
  are nominal while its check arcs already carry the variation. The
  memories' own derates and every inner pin are left out.
* The reset bounds, which ignore clock latency, lowered by the capture
  register's clock arrival from the clock port's loads on, because the
  view's arcs carry that arrival.

Run V1 read the SS and FF views with these constraints against flat timing
of both levels' netlists with SPEF and the resolved constraints of the same
corner (``make view-timing``), so that both count from the same reference
register. The largest differences of port slack, view less flat, are given
in the following table.

====================================== ================ ================
Ports                                  SS (ps)          FF (ps)
====================================== ================ ================
``trk_*`` (41 timed), setup and hold   -2.8, +3.4       -1.5, +1.7
``res_*`` (91), setup and hold         +2.6, -2.9       +1.2, -1.4
``ring_in``, ``ring_shift``,           +2.1, -2.6       +1.9, -2.4
``ring_update``
``rst_n``, ``rst_ring_n``, setup       -0.8, +5.0       -0.6, +4.8
``ring_out``, setup and hold           -6.5, +5.0       -4.6, +3.5
``scan_out[8:0]``, setup and hold      -7.1, +4.4       -5.5, +3.2
====================================== ================ ================

Every port timed against ``clk`` and the forwarded clocks, the ring inputs
and both resets read within 5 ps of flat timing. The outputs launched by
``clk_ring`` (``ring_out`` and ``scan_out[7:0]``) do not: they read up to
7.1 ps pessimistic in setup at SS and 5.5 ps at FF, and ``ring_out`` hold
reads 5.01 ps optimistic at SS. This comes from the view's ``clk_ring`` pin,
a lumped 11.1 fF that slows the driving cell by 2.6 ps at SS, and from the
view's delay tables, whose first two load points (1.4 and 11.5 fF) leave the
4 fF load of those ports to interpolation.

The top's stream has the eight partition layouts merged in, and its
hierarchy is listed beside it (``hierarchy.txt``). Neither the PLL nor the
register files have a layout here, so their cells are empty in the streams
of B12 and C33. In the top's hand-off stream they hold their LEF abstracts
(outline, pins and labels), and at chip level the PLL team's layout takes
the place of the PLL's. The partition's own stream leaves the register-file
cells empty. Both streams use a database unit of 0.25 nm. The partition's
LEF blocks M1 to M6 over its outline and allows MX. Its Liberty views carry
the scan input arcs, so the top can time its way to the partitions in shift,
and they carry the routed tree's insertion delay (159, 116 and 94 ps at SS,
TT and FF in run R10).

The other parts of the hand-off are given in the following table.

===================================== ========================================================
Path                                  Contents
===================================== ========================================================
``pvf_pll/pvf_pll.lef``               abstract, 40 x 30 um, M7 signal pins on the south edge,
                                      ``VDDA`` and ``VSS`` bars on M8, M1 to M6 blocked
``pvf_pll/pvf_pll_ss.lib``            timing at SS, and likewise ``_tt.lib`` and ``_ff.lib``
``pvf_pll/pvf_pll_model.v``           simulation model
``pvf_pll/pvf_pll.v``                 netlist stub, ports only
``budgets/pvf_sector_budgets.csv``    partition port budgets (way, clock, reference, max,
                                      min, ports) for each mode, and the partition's tree
                                      arrival targets of 180, 130 and 100 ps at SS, TT and
                                      FF, generated from the partition's constraints
``timing/``                           flat timing across both levels with extracted
                                      parasitics, at SS and FF, in ``func`` and ``shift``,
                                      setup and hold, with the worst paths
``ir/``                               static IR drop of each rail at each level, and the
                                      two levels summed
``pvf_sector/pvf_sector_spares.csv``  every spare cell of the partition: instance, island,
                                      type, cell, x and y in um, orientation
``pvf_top/pvf_top_spares.csv``        every spare cell of the top, likewise
``pvf_sector/pvf_sector_scan_chains`` the partition's four chains, ``.json`` and ``.txt``
``pvf_top/pvf_top_scan_chains``       the top's nine chains through the partitions, likewise
``pvf_top/pvf_top_view_ss.sdc``       constraints for the top's Liberty view at SS, and
                                      likewise ``_tt.sdc`` and ``_ff.sdc`` (section 7)
``MANIFEST.txt``                      every file with its size and SHA-256, the commit and
                                      the run
===================================== ========================================================

``LEVEL/LEVEL_scan_chains.json`` gives each chain's flops in shift order
with the polarity at each SI, traced through the level's netlists, and the
``.txt`` beside it is the trace's summary. The flow stitches every
register, so the chains follow each release's netlists, and those of an
earlier release do not hold for release 1.5.

8. Spare cells and fill
=======================

Both levels carry islands of spare cells in their base layers for a fix
in metal alone, as the specification gives in section 11. Each island
holds one INVx2, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1,
XOR2x2, AO22x1, SDFHx1, TIEHIx1 and TIELOx1, with every input on the net
``spare_iNN_low`` of its own tie-low cell ``spare_iNN_tie`` and every output
open. The islands stand in rows across each level as the following table
gives, by the place of their tie cell in the level's own coordinates (um,
rounded). Every island spans about 3 x 1 um around that place.

=========== ================ ==========================================================
Level       Row (y, um)      Islands at x (um)
=========== ================ ==========================================================
pvf_sector  1 to 2           13, 45, 77
pvf_sector  19               1, 29, 61, 93
pvf_sector  35               12, 45, 77
pvf_sector  52               12, 28, 61, 62, 93
pvf_sector  70               13, 45, 78
pvf_top     77 to 78         16, 83, 150, 218, 284, 351, 409
pvf_top     96 to 97         15, 49, 116, 183, 251, 317, 385
pvf_top     116              16, 83, 150, 284, 351, 409
pvf_top     127              227 (east of the PLL's halo)
pvf_top     136              15, 49, 116, 183, 250, 317, 384
=========== ================ ==========================================================

Every logic cell lies within 20 um (x plus y) of a spare of each type in
the partition, and within 30 um in the top's spine. The hand-off lists
every spare of each level with its island, type, cell, place and
orientation (``pvf_sector/pvf_sector_spares.csv``,
``pvf_top/pvf_top_spares.csv``). A spare that a change uses keeps its
place, and the change is judged with the sign-off's frozen check of the
base layers (``make metal-eco``, ``runs/metal_eco.rst``).

The free row sites of both levels hold the kit's decap cells (RVT, from
``DECAPx10`` down to ``DECAPx1``) within 25 um of a tap of their row, and
filler cells in the rest. Decap and filler cells are left out of the
netlists.

9. Estimates
============

Several figures rest on models that stand in for parts not yet
characterized. They are given in the following table, and every figure that
depends on them is an estimate.

================== ================================================ ===============================
Item               Basis                                            Figures affected
================== ================================================ ===============================
Register files     typical-only Liberty, cell delays derated by     timing through the memories,
                   10% (0.90 early, 1.10 late) at every corner,     power, IR drop
                   2 mW each for the drop analysis
PLL views          written from the figures 40 x 30 um, x27,        clock insertion, ``lock`` and
                   ``VDDA`` 0.7 V and 3 mW, with only the output    settings timing, ``VDDA`` drop
                   stage delay on ``clk_out``
Power activity     the testbench's workload run, ring at 20 ns      power, IR drop
IR sources         the sign-off draws each partition's current at   top IR drop
                   its centre
================== ================================================ ===============================

Run R10 gives 212.3 mW at TT for the block and 25.5 mW for a partition, of
which 23.8 mW is the memories' typical-only figure.

10. Known weaknesses
====================

The block meets its targets with the weaknesses given in the following
table. Each is described in the run records under ``runs/``.

======= ===================================================== ==========================================
Run     Weakness                                              Figure
======= ===================================================== ==========================================
R10     Top Liberty views with their constraints read the     ``scan_out`` setup 5.95 ps pessimistic at
        outputs of ``clk_ring`` farther than 5 ps from flat   SS, every other port within 5 ps at SS
        timing                                                and FF
C45     The top's Gray bound is the worst setup path at SS    +18.7 ps (R10's draw: +87.3 ps)
        on the second placement draw
R10     Partition drop on ``VSS`` at an M1 rail end beside a  0.928% of the 1% allowed
        memory, where its clock buffer sits
R10     Track-input hold cells needed in shift alone, where   11 of the top's 225
        the scan enable deselects the D pins
M8      Metal-only stage written for the partition only;      frozen and routing checks alone
        its trial ran the frozen and routing checks
C20     ``ring_out`` in shift read from different reference   +117.7 ps at SS and +60.5 ps at FF between
        registers by the flow and the sign-off                the readings, 1.5 ns of slack or more
R10     DRC deck run on a sample of windows in each draw      seeds 11 and 23 as well as the default
                                                              draw at each level
R10     Sign-off rtl check rests some compare points on       286 of 8,954 at the top, 370 of 12,689
        random cycles                                         in the partition
======= ===================================================== ==========================================

The top's Liberty views carry the multiplication by 27 only in the
constraints beside them (section 7), so a chip-level timer that reads a
view without ``pvf_top_view_CORNER.sdc`` times the track and result arcs
against ``clk_ref``. The block's boundary can also be timed on its netlist,
parasitics and resolved constraints, where ``clk`` is generated on
``u_pll/clk_out``.
