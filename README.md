# Ushba-PVF

Ushba-PVF is the neural primary-vertex finder of the track-trigger correlator
chip, built in ASAP7 at 1.082 GHz. Tracks enter on the west edge, one 96-bit
word per clock. The spine of the top level `pvf_top` routes each track by its
phi sector to one of eight hardened sector partitions `pvf_sector`, which
weigh the tracks with an int8 network and fill 256-bin z0 histograms. The
spine sums the histograms, convolves the sum with a three-tap kernel, takes
the argmax as the vertex and broadcasts it back. The partitions score their
tracks with an association network, and the spine merges the scores onto the
east edge behind a vertex word. A PLL black box (`pvf_pll`) at the centre of
the spine multiplies the 40.079 MHz bunch clock by 27.

![Routed top level: eight partitions in mirrored pairs around the spine, PLL at the centre](doc/pictures/pvf_top_final.png)

The picture shows the routed top of run R9 (release 1.4) without its
supply wires, drawn by `make readme-picture` from the routed layout (a
generated file, as is `doc/pictures/pvf_sector_final.png`, the routed
partition).

## Targets and measured results

Release 1.4 is signed off at both levels in run R9: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder
rebuilds both levels to GDS, signs them off and runs the project's own
checks, and `make release` then runs the release bars. Both levels give
SIGNOFF PASS, the release bars pass at both, every own check passes, and
`signoff/pending` is empty. The following table compares the targets with
the measured figures, each with its run (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | 0 ps at 0.9242 ns | +63.0 ps func, +1332.8 ps shift, TNS 0 (sign-off) | R9 |
| Hold at SS and FF, partition | 0 ps, 1.0 ps aim at FF | +3.07 ps at FF, +16.2 ps at SS, both modes (sign-off) | R9 |
| Setup at SS, 5% OCV, top | 0 ps at 0.9242 ns | +47.8 ps func, +645.5 ps shift, TNS 0 (sign-off) | R9 |
| Hold at SS and FF, top | 0 ps, 1.0 ps aim at FF | +6.36 ps at FF, +23.1 ps at SS (sign-off) | R9 |
| Flat timing, both levels | 0 ps, 1.0 ps aim at FF | setup +47.4 ps at SS, hold +3.1 ps at FF | R9 |
| Flow and sign-off hold, partition | 20 worst ends at FF within 0.5 ps | within 0.06 ps | R9 |
| Partition offsets against the spine | +-40 ps at FF, +-60 ps at SS | -5.8 to +20.6 ps at FF, -20.5 to +16.8 ps at SS (second draw C43: -4.7 to +15.3 and -13.8 to +8.0) | R9, C43 |
| Flag vetoed at the distance limit | flag 0 at d = 127 | bench case `distance_limit` passes | R9 |
| Sustained event rate | 487 clocks per event | 486 | R9, bench `workload` |
| Vertex word latency | 100 clocks | 96 on the first event of a new coefficient epoch, 64 tracks of one partition one every 3 clocks (bench `latency`: 94) | L1, R9 |
| Last result latency | 370 clocks | 302 on that event (bench `latency`: 300) | L1, R9 |
| Partition utilization | 52% | 52.5% routed | R9 |
| Channels between partitions | 12 um | 10 um | R9 |
| Die aspect ratio | about 2:1 | 424.5 x 213.8 um (1.99:1) | R9 |
| SLVT share | 35% | 6.9% partition, 7.0% top | R9 |
| Static IR drop, partition | 1% of the 3% | 0.417% VDD, 0.395% VSS | R9 |
| Static IR drop, top | 2% VDD and VSS, 2% VDDA | 1.322% VDD, 1.371% VSS, 0.260% VDDA | R9 |
| Static IR drop, summed | 2.7% | 1.739% VDD, 1.766% VSS | R9 |
| Ring clock lag in shift | 0 to 80 ps, 5 ps to each end | 49.9 to 72.6 ps at SS, 19.1 to 28.3 ps at FF | R9 |
| Spare cells | 1 to 2% of placed cells | 1.49% partition (234), 1.95% top (364) | R9 |
| Reach of each spare type | 20 um partition, 30 um top | 18.01 um partition, 27.84 um top at most | R9 |
| DRC, LVS | clean | clean at both levels (no judged DRC marker in three draws at each) | R9 |
| Placed cells | about 207,000 | 144,723 (15,754 a partition, 18,691 top) | R9 |

The cell total lies below the planned 207,000, because a partition needs
about 14,400 synthesized cells against the 24,000 estimated
(specification, section 9), and fell from 175,672 (C12) to 142,869 (R2) as
hold was repaired at the sign-off's reading and then only where it misses
(`runs/hold_cells.rst`). The weight engine was set to 12 multipliers (the
larger of the two sizes) after the first synthesis, which is the nearest
to the plan that the architecture allows without padding. Power and IR
figures rest on the memories' typical-only views and are estimates
(212.4 mW at TT for the block in R9). The DRC deck runs on a sample of
windows, as the sign-off draws them; the draws with seeds 11 and 23 at
each level are given in `runs/release_r9.rst`.

## Release 1.4

Release 1.4 is a base-layer release. It folds release 1.3.1's change into
the RTL and mends, at their cause, the base-layer faults that the metal
change could not reach. Against release 1.3.1 it changes the following:

- RTL: the distance limit on the score flag, made in metal in release
  1.3.1, is part of the RTL (`rtl/sector`, +27/-3 lines in three files,
  six registers `limit_pipe[6:1]` from the held distance to the score
  output register), and the model, the case generator, the testbench and
  the cases carry it as release 1.3.1's patches made them. Synthesis gives
  14,401 cells (4,057 registers), against release 1.3's 14,471 (4,051
  registers), and the netlist is proven equivalent to release 1.3.1's
  reference, its patched RTL synthesized at 6b232e0 (run E1,
  `runs/equiv_r131.rst`). Nothing else in the RTL changed.
- The partition's hold repair reads the routed wires as the sign-off
  extracts them. The router's own extraction read 12% more wire
  capacitance and hold at FF up to 2.4 ps better than the sign-off, so
  release 1.3's repair stopped at +0.05 ps by the sign-off's reading. The
  flow now repairs to 1.5 ps on the sign-off's extraction, and `make
  hold-gap-sector` holds the 20 worst hold ends at FF of both readings
  within 0.5 ps (`runs/sector_backend.rst`, section 3). The top's repair on
  extracted routes reads the same extraction (`runs/top_backend.rst`,
  section 10).
- The top's `clk` tree: the partitions' clock pins are balanced with their
  views' insertion delay as before, and the new offset check holds each
  partition's registers against the spine registers that exchange data
  with it. Release 1.3's measured 80 ps came from comparing a late arrival
  on global routes with an early one at the pin; measured by mean arrival
  on the extraction, release 1.3 was within the window. A bound of 80 um
  on the wire between tree cells splits the trunk stage that drove 92 um
  (74 ps of slew at SS). The repair on extracted routes reads its
  constraints after extraction, so that it counts the port budgets from
  the same reference register as the hand-off constraints and flat timing,
  and flat timing counts the track inputs from that register. The 15 ps of
  extra hold uncertainty on the input-port registers is gone
  (`runs/top_backend.rst`, section 9).
- Hold cells, both placement draws of the top against release 1.3: see the
  table below.
- Fresh spare islands at both levels by the plan of release 1.3
  (specification, section 11), decap fill as before.
- Hand-off: the resolved constraints of each level and mode for SS, TT and
  FF, since the reference registers differ by corner; constraints beside
  the top's timing views that generate `clk` from `clk_ref` times 27; the
  scan chain description of both levels (`runs/handoff_views.rst`,
  `doc/integration.rst`).
- Build: stamps hash file contents and paths relative to the checkout, so a
  checkout at another path reuses a finished build with no stage redone.

The hold cells at FF by the sort's class (`make hold-cells-sector` and
`make hold-cells-top`) are given in the following table, for release 1.3
(R7) and for both placement draws of release 1.4's top (R9 with seed 1,
C43 with seed 2).

| Class | Partition, 1.3 (R7) | Partition, 1.4 (R9) | Top, 1.3 (R7) | Top, 1.4 (R9) | Top, 1.4 seed 2 (C43) |
|---|---|---|---|---|---|
| data | 27 | 18 | 294 | 197 | 119 |
| memory | 13 | 1 | -- | -- | -- |
| other | 22 | 30 | 88 | 53 | 75 |
| boundary | 12 | 12 | 42 | 12 | 12 |
| shift, across leaves | 7 | 5 | 20 | 12 | 18 |
| shift, same leaf | -- | -- | 27 | 0 | 0 |
| Total | 81 | 66 | 471 | 274 | 224 |

No hold cell of either draw is needed on a path from a partition output to
a spine register, and none on a scan path into a port register. The data
class holds the track-input padding (115 cells in R9, 80 in C43), which
follows the draw as in release 1.2 (78 to 117). Of R9's, 41 are needed in
shift alone, where the scan enable deselects the D pins, but the flop's
view carries a hold check on D without a condition on SE, and no shift
exception with its proof was written, so they stay.
The top's other class falls against release 1.3 but stands above the
unchanged flow's 60 cells on release 1.4's first draw (53 in R9, 75 in
C43), because the bound on wire lengthens the ring tree and the ring
inputs, budgeted at the `clk_ring` pins in `func`, need more padding;
those paths are used in `func`. The partition's other class rises from 22
to 30 with the new synthesis and placement, while its total falls from 81
to 66.

Open at release 1.4:

- The top's timing views read the port slacks of flat timing within 5 ps
  at SS and FF for every port on `clk`, the forwarded clocks, the ring
  inputs and both resets, but not for the outputs launched by `clk_ring`
  (`ring_out` up to 6.5 ps, `scan_out` up to 7.1 ps at SS): the view lumps
  the `clk_ring` pin's 88 um of wire as 11.1 fF and interpolates the 4 fF
  load between table points 1.4 and 11.5 fF (`make view-timing`, run V1).
  The check stays outside `make signoff-checks`.
- The second placement draw of the top (C43, seed 2) meets the offset
  windows and the hold-cell targets, and the top's sign-off hold, but flat
  timing fails hold in shift at FF by -4.4 ps inside `u_sector_4`,
  from the core reset register to the first stage of a `clk_ring`
  synchronizer of release 1.4's partition. That D pin is not used in
  shift, and the partition's
  repair window of 80 ps for the ring lag leaves out the 5% derates on the
  top's two divergent clock branches. The release draw reads +3.1 ps of
  flat hold at FF (`runs/release_r9.rst`, section 6).
- No `clk` tree stage is held to the leaves' slew aim of 37.5 ps at SS: the
  worst `clk` tree pin reads 59.8 ps at SS in R9, and the worst stage read
  74.2 ps in release 1.3. Bounds of 50 and 60 um and `repair_clock_nets` at
  50 um pushed the ring lag out of its window (runs C34, C35, C44).
- `make hold-gap-top` fails on two shift ends behind the ring clock mux,
  which the placement tool's timer reads 2.2 ps lower than the sign-off
  (C41); the target of 0.5 ps is the partition's.
- The metal-only stage is written for the partition only, and its
  extraction is still the router's.
- Power, IR drop and timing through the memories rest on the register
  files' typical-only views, and the PLL's views on its figures.

## Release 1.3.1

Release 1.3.1 is commit 6b232e0, which records run R8
(`runs/release_r8.rst`). It made the distance limit on the flag in metal
only, on release 1.3's base layers, from 23 spares of six islands
(`runs/eco_veto.rst`), and signed both levels off with ECO configurations
of their own.

A checkout of release 1.3.1 still rebuilds the databases of both
releases: a checkout of 6b232e0 at another path rebuilt release 1.3's
partition and top (DEF SHA-256 c96a345d and 9c96e274, those of R7) and
release 1.3.1's (315e0832 and ce9a2ab0, those of R8) byte for byte
(`runs/release_r9.rst`, section 4). Its sign-off now fails the lock check,
because the locked testbench and cases are release 1.3.1's patched ones,
while its `tb/` and `tests/cases/` are release 1.3's (`signoff lock` at
6b232e0: 8 of 18 locked files changed). Release 1.3's commit holds the
same testbench and cases.

## Release 1.3

Release 1.3 is commit 6f1c16c, which records run R7 (`runs/release_r7.rst`),
signed off from a clean checkout of 38f45bd. Both levels passed the whole
sign-off and the release bars, every own check passed, and
`signoff/pending` was empty. It has the RTL, outlines and die of release
1.2 and changes the base layers and the flows:


- spare-cell islands of 13 types at both levels, placed after global
  placement (18 in the partition, 28 in the top's spine), with every input
  on a tie cell and every output open (specification, section 11;
  `runs/spares.rst`); the hand-off lists every spare;
- decap fill: RVT decap cells on 95.4% (partition) and 99.0% (top) of the
  free row area, filler cells in the rest (`runs/decap_fill.rst`);
- `make metal-eco`, the stage that makes a change in metal only on the
  routed partition, tried on a scratch patch that uses every spare type
  and judged by the sign-off's frozen check of the base layers
  (`runs/metal_eco.rst`);
- the top's hold repair on the extracted routes and `buffer_ports` after
  setup repair (`runs/top_backend.rst`, section 8), and the hold cell sort
  reading each mode in a session of its own.

Open at the release: hold at FF stands at +0.05 ps in the partition (the
feature memory's write data) and the top keeps 471 hold cells (264 in
1.2), a rise that follows the top's placement draw, of which the estimate
reads 275 as removable; the metal-only stage is written for the partition
only. Power, IR drop and timing through the memories rest on the register
files' typical-only views, and the PLL's views on its figures.

## Release 1.2

Release 1.2 is commit d9755af, signed off in run R4
(`runs/release_r4.rst`), and still builds from its own commit. It changed
the partition outline (96.120 x 71.820 um), the die (424.494 x 213.840
um), the bump plan and M8 grid (top IR drop 1.321% and 1.370%), the PLL
lock constraint and the top's clock stages, against release 1.1 (commit
b056c0e, run R2).

## State

The RTL is frozen again at release 1.4 (specification, section 10). The
flow reads timing as the sign-off does: both levels repair hold on the
sign-off's extraction of their routed wires, and the partition's 20 worst
hold ends at FF read within 0.06 ps of the sign-off in R9 (`make
hold-gap-sector`). Both levels repair hold on global routes first, with
their scan chains reordered by clock leaf after the tree, and again on
their extracted routes: 66 hold cells a partition and 274 at
the top in R9.

## Running

The test command, which `.ci/run` calls from a clean checkout, is:

    make ci

It runs the model's unit tests and the check of the generated cases, the
sign-off's lock, design, bench, coverage and mutation checks on both
levels, the partition's flow through global placement with its
constraint, macro and supply checks and the floorplan check, the
equivalence check of that netlist against the RTL, and the early sign-off
of both levels. `make signoff` rebuilds both levels to GDS and runs the
sign-off of each and the project's own checks (with
`SIGNOFF_ARGS=--record` it records the figures in `runs/signoff.csv`).
`make release` then runs the sign-off's release bars of both levels, and
`make handoff` collects the hand-off views into `build/handoff` with a
manifest. `make correlate` compares the flow's final timing of both levels
with their sign-off runs, `make hold-gap-sector` and `make hold-gap-top`
compare their 20 worst hold ends at FF, `make hold-cells-sector` and `make
hold-cells-top` sort the routed levels' hold cells by class, `make
view-timing` compares the top's timing views with flat timing, and `make
equivalence-release REF=FILE` proves the partition netlist equal to an
earlier release's.

A metal-only change of the routed partition on its spare cells is made by
`make metal-eco PATCH=FILE` in `build/eco/pvf_sector` (the patch format is
given in `flow/common/metal_eco.tcl`; `METAL_ECO_DIR` moves the round
elsewhere), `make eco-timing` compares its slack before and after, and
`make signoff-metal-eco` holds its base layers, pins and outline to the
release database and checks its routing (`runs/metal_eco.rst`,
`runs/eco_veto.rst`). `make metal-eco-trial-patch` writes the trial patch,
which uses one spare of each type, by query on the routed partition
(run M7 on release 1.4's partition).

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, Verilator, KLayout and Python 3 with NumPy. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step that each one runs are given in `tools/README.rst`.

## Documents

- `doc/specification.rst`: function, clocks, resets, budgets, floorplan, power, test and size
- `doc/interface.rst`: ports, word formats, ring map and the outcomes where requests meet
- `doc/design_review.rst`: the review findings with their fixes and tests
- `doc/integration.rst`: notes for chip integration
- `doc/release.rst`: release 1.4, hand-off contents, figures, estimates and known weaknesses
- `tb/README.rst`: the testbench's test plan
- `runs/`: the run table and the records of the runs that decided something
