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

The picture shows the routed top of run R10 (release 1.5) without its
supply wires, drawn by `make readme-picture` from the routed layout (a
generated file, as is `doc/pictures/pvf_sector_final.png`, the routed
partition).

## Targets and measured results

Release 1.5 is signed off at both levels in run R10: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout with an empty build folder
rebuilds both levels to GDS, signs them off and runs the project's own
checks, and `make release` then runs the release bars. Both levels give
SIGNOFF PASS, the release bars pass at both, every own check passes, and
`signoff/pending` is empty. The following table compares the targets with
the measured figures, each with its run (see `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 5% OCV, partition | 0 ps at 0.9242 ns | +67.7 ps func, +1313.5 ps shift, TNS 0 (sign-off) | R10 |
| Hold at SS and FF, partition | 0 ps, 1.0 ps aim at FF | +4.67 ps at FF, +20.2 ps at SS, both modes (sign-off) | R10 |
| Setup at SS, 5% OCV, top | 0 ps at 0.9242 ns | +45.0 ps func, +587.5 ps shift, TNS 0 (sign-off) | R10 |
| Hold at SS and FF, top | 0 ps, 1.0 ps aim at FF | +3.97 ps at FF, +17.3 ps at SS (sign-off) | R10 |
| Flat timing, both levels | 0 ps, 1.0 ps aim at FF | setup +43.9 ps at SS, hold +3.9 ps at FF | R10 |
| Gray counts into the ring domain | data path 462 ps, skew under one clk period | slack +87.3 ps top, +109.5 ps partition at SS; skew at most 566.2 ps (second draw C45: slack +18.7 ps, skew 637.0 ps) | R10, C45 |
| Flow and sign-off hold, partition | 20 worst ends at FF within 0.5 ps | within 0.05 ps | R10 |
| Partition offsets against the spine | +-40 ps at FF, +-60 ps at SS | -1.7 to +11.2 ps at FF, -23.0 to +2.2 ps at SS (second draw C45: -2.4 to +13.5 and -29.3 to +4.5) | R10, C45 |
| Flag vetoed at the distance limit | flag 0 at d = 127 | bench case `distance_limit` passes | R10 |
| Ring reset alone while the core reset is held | update registers kept | bench run `ring_reset_held` passes (fails on release 1.4) | R10 |
| Sustained event rate | 487 clocks per event | 486 | R10, bench `workload` |
| Vertex word latency | 100 clocks | 96 on the first event of a new coefficient epoch, 64 tracks of one partition one every 3 clocks (bench `latency`: 94) | L1, R10 |
| Last result latency | 370 clocks | 302 on that event (bench `latency`: 300) | L1, R10 |
| Partition utilization | 52% | 52.4% routed | R10 |
| Channels between partitions | 12 um | 10 um | R10 |
| Die aspect ratio | about 2:1 | 424.5 x 213.8 um (1.99:1) | R10 |
| SLVT share | 35% | 5.4% partition, 6.4% top | R10 |
| Static IR drop, partition | 1% of the 3% | 0.417% VDD, 0.928% VSS | R10 |
| Static IR drop, top | 2% VDD and VSS, 2% VDDA | 1.320% VDD, 1.369% VSS, 0.260% VDDA | R10 |
| Static IR drop, summed | 2.7% | 1.737% VDD, 2.297% VSS | R10 |
| Ring clock lag in shift | 0 to 80 ps, 5 ps to each end | 44.9 to 66.3 ps at SS, 27.0 to 42.9 ps at FF | R10 |
| Spare cells | 1 to 2% of placed cells | 1.48% partition (234), 1.94% top (364) | R10 |
| Reach of each spare type | 20 um partition, 30 um top | 18.25 um partition, 27.51 um top at most | R10 |
| DRC, LVS | clean | clean at both levels (no judged DRC marker in three draws at each) | R10 |
| Placed cells | about 207,000 | 145,068 (15,784 a partition, 18,796 top) | R10 |

The cell total lies below the planned 207,000, because a partition needs
about 14,400 synthesized cells against the 24,000 estimated
(specification, section 9), and fell from 175,672 (C12) to 142,869 (R2) as
hold was repaired at the sign-off's reading and then only where it misses
(`runs/hold_cells.rst`). The weight engine was set to 12 multipliers (the
larger of the two sizes) after the first synthesis, which is the nearest
to the plan that the architecture allows without padding. Power and IR
figures rest on the memories' typical-only views and are estimates
(212.3 mW at TT for the block in R10). The DRC deck runs on a sample of
windows, as the sign-off draws them; the draws with seeds 11 and 23 at
each level are given in `runs/release_r10.rst`.

## Release 1.5

Release 1.5 mends two faults of release 1.4 that touch the RTL and the
constraints, with a new layout of both levels signed off in run R10
(`runs/release_r10.rst`). Against release 1.4 it changes the following:

- RTL: both resets together are decided once, at the top, from the two
  ports, and every partition takes that decision on a new port
  `ring_both_rst`, registered once (specification, section 4.2), so a
  ring reset alone while the core reset is held keeps every update
  register. The partition's synchronizer of its core reset is removed
  (+26/-14 lines in four files; 14,392 cells and 4,056 registers a
  partition). The bench run `ring_reset_held` covers it and fails on
  release 1.4's RTL.
- Constraints: the data paths of the Gray-coded guard, drop and spill
  counts from their registers to the first synchronizer stage are bounded
  by half a `clk` period (462 ps) at both levels, so that their bits
  reach `clk_ring` less than one period apart (specification, section
  4.1). Flat timing applies the partition's bound to every copy and
  reports a skew bound for each count.
- Documents: the latency of an epoch's first event (run L1), test mode
  with `scan_en` 0, the status, reset-release, refused-flag and pending
  rules, and the partition's ports.

The hold cells at FF by the sort's class (`make hold-cells-sector` and
`make hold-cells-top`) are given in the following table, for release 1.4
(R9) and both placement draws of release 1.5's top (R10 with seed 1, C45
with seed 2).

| Class | Partition, 1.4 (R9) | Partition, 1.5 (R10) | Top, 1.4 (R9) | Top, 1.5 (R10) | Top, 1.5 seed 2 (C45) |
|---|---|---|---|---|---|
| data | 18 | 30 | 197 | 119 | 198 |
| memory | 1 | 0 | -- | -- | -- |
| other | 30 | 22 | 53 | 71 | 73 |
| boundary | 12 | 13 | 12 | 19 | 12 |
| shift, across leaves | 5 | 14 | 12 | 16 | 19 |
| shift, same leaf | -- | -- | 0 | 0 | 0 |
| Total | 66 | 79 | 274 | 225 | 302 |

No hold cell of either draw is needed on a path from a partition output to
a spine register, and none on a scan path into a port register. The data
class holds the track-input padding (72 cells in R10, 117 in C45), which
follows the draw; 11 of the class in R10 are needed in shift alone, where
the scan enable deselects the D pins, but the flop's view carries a hold
check on D without a condition on SE, and no shift exception was written
with its proof, so they stay.

Open at release 1.5:

- The top's timing views read the port slacks of flat timing within 5 ps
  at SS and FF for every port but the outputs launched by `clk_ring`
  (`scan_out` up to 5.95 ps at SS, `make view-timing` on R10's layouts):
  the view lumps the `clk_ring` pin's wire as one load. The check stays
  outside `make signoff-checks`.
- The second placement draw (C45) meets every timing, offset and hold-cell
  target, but its top's Gray bound is the worst setup path at SS with
  +18.7 ps (R10: +87.3 ps).
- The partition's drop on `VSS` is 0.928% against 1%, at the end of an M1
  rail beside a memory where its clock buffer sits (R9: 0.395%).
- No `clk` tree stage is held to the leaves' slew aim of 37.5 ps at SS:
  the worst `clk` tree pin of the top reads 62.5 ps at SS in R10, and a
  partition's memory clock buffer drives its memory's clock pin with
  110.9 ps at SS.
- `make hold-gap-top` fails on 17 shift ends, where the sign-off reads up
  to 3.74 ps more hold than the placement tool's timer; the target of 0.5
  ps is the partition's.
- The metal-only stage is written for the partition only, and its
  extraction is still the router's. Its trial patch, written by query, ran
  on release 1.5's partition (run M8).
- Power, IR drop and timing through the memories rest on the register
  files' typical-only views, and the PLL's views on its figures.

## Release 1.4

Release 1.4 is commit f4e6b75, which records run R9
(`runs/release_r9.rst`), signed off from a clean checkout of 842618c. It
carried release 1.3.1's distance limit on the flag in the RTL, made the
partition's hold repair read the sign-off's extraction, held the top's
`clk` tree against the partitions' insertion delay, and brought the top's
hold cells from 471 to 274. Its partition decided both resets on its own,
which release 1.5 mends.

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

The RTL is frozen again at release 1.5 (specification, section 10). The
flow reads timing as the sign-off does: both levels repair hold on the
sign-off's extraction of their routed wires, and the partition's 20 worst
hold ends at FF read within 0.05 ps of the sign-off in R10 (`make
hold-gap-sector`). Both levels repair hold on global routes first, with
their scan chains reordered by clock leaf after the tree, and again on
their extracted routes: 79 hold cells a partition and 225 at the top in
R10.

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
(run M7 on release 1.4's partition, M8 on release 1.5's).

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
- `doc/release.rst`: release 1.5, hand-off contents, figures, estimates and known weaknesses
- `tb/README.rst`: the testbench's test plan
- `runs/`: the run table and the records of the runs that decided something
