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

The picture shows the routed top of run C20, whose layout run R4 rebuilt
exactly, without its supply wires,
drawn by `make readme-picture` from the routed layout (a generated file,
as is `doc/pictures/pvf_sector_final.png`, the routed partition).

## Targets and measured results

Both levels are signed off at their targets in run R4, the release run of
release 1.2: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 7f3f70e with an empty build folder gives SIGNOFF PASS for the
partition and for the top with its eight partitions (the die-area goals
among the checks), the project's own checks pass, and the sign-off's
release bars pass at both levels. R4 rebuilt the layouts of runs B10 and
C20 exactly (`runs/release_r4.rst`). The following table compares the
targets with the measured figures, each with its run (see `runs/`) and the
commit that the figures come from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, 5% OCV, partition | 0 ps at 0.9242 ns | +64.7 ps, TNS 0 (sign-off) | R4 | 7f3f70e |
| Hold at SS and FF, partition | 0 ps | +3.4 ps at FF, +23.5 ps at SS (sign-off) | R4 | 7f3f70e |
| Setup at SS, 5% OCV, top | 0 ps at 0.9242 ns | +50.6 ps func, +511.5 ps shift, TNS 0 (sign-off) | R4 | 7f3f70e |
| Hold at SS and FF, top | 0 ps | +5.4 ps at FF, +20.4 ps at SS (sign-off) | R4 | 7f3f70e |
| Flat timing, both levels | 0 ps | setup +37.4 ps at SS, hold +4.6 ps at FF | R4 | 7f3f70e |
| Sustained event rate | 487 clocks per event | 486 | R4, bench `workload` | 7f3f70e |
| Vertex word latency | 100 clocks | 94 | R4, bench `latency` | 7f3f70e |
| Last result latency | 370 clocks | 300 | R4, bench `latency` | 7f3f70e |
| Partition utilization | 52% | 51.5% placed, 52.1% routed | R4 | 7f3f70e |
| Channels between partitions | 12 um | 10 um | R4 | 7f3f70e |
| Die aspect ratio | about 2:1 | 424.5 x 213.8 um (1.99:1) | R4 | 7f3f70e |
| SLVT share | 35% | 6.8% partition, 6.8% top | R4 | 7f3f70e |
| Static IR drop, partition | 1% of the 3% | 0.417% VDD, 0.395% VSS | R4 | 7f3f70e |
| Static IR drop, top | 2% VDD and VSS, 2% VDDA | 1.321% VDD, 1.370% VSS, 0.260% VDDA | R4 | 7f3f70e |
| Ring clock lag in shift | 0 to 80 ps | 40.5 to 60.3 ps at SS, 20.8 to 33.3 ps at FF | R4 | 7f3f70e |
| DRC, LVS | clean | clean at both levels (no judged DRC marker) | R4 | 7f3f70e |
| Placed cells | about 207,000 | 143,834 (15,624 a partition, 18,842 top) | R4 | 7f3f70e |

The cell total lies below the planned 207,000, because a partition needs
about 14,400 synthesized cells against the 24,000 estimated, and fell from
175,672 (C12) to 142,869 (R2) as hold was repaired at the sign-off's
reading and then only where it misses (`runs/hold_cells.rst`); R4 has
143,834. The weight
engine was set to 12 multipliers (the larger of the two sizes) after the
first synthesis, which is the nearest to the plan that the architecture
allows without padding. The Ushba-PVF block specification, section 9,
gives the counts. Power and IR figures rest on the memories' typical-only
views and are estimates (212.3 mW at TT for the block in R4). The DRC deck
runs on a sample of windows (36 of 80 in the partition, 190 of 946 in the
top), as the sign-off draws them; two further draws at each level (seeds
11 and 23) judged no marker on the layouts of R4 (`runs/release_r4.rst`,
section 4).

## Release 1.2

Release 1.2 is commit d9755af, signed off in run R4
(`runs/release_r4.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 7f3f70e, then `make release` and `make handoff` at d9755af,
which adds only R4's records. Both levels pass the whole sign-off and the
release bars, every own check passes, and `signoff/pending` is empty. The
hand-off folder (`build/handoff`, with its manifest) holds both levels' GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDC, the PLL views,
the partition budgets, flat timing and IR drop. `doc/release.rst` lists the
contents, figures, estimates and known weaknesses, and
`doc/integration.rst` is written for the chip integrator.

Against release 1.1 (commit b056c0e, run R2, `runs/release_r2.rst`), which
had the same RTL and still builds from its commit, release 1.2 changes:

- the partition outline, 96.120 x 71.820 um (was 74.520 um high), derived
  again from 1.1's routed area, so the final layout reads 52.1% of the
  specification's 52% (was 50.2%), and the die, 424.494 x 213.840 um;
- the bump plan and grid: bump columns 22 um apart (was 30 um) and M8 at
  its pitch limit, which takes the top's IR drop from 1.854% and 1.966% to
  1.321% (`VDD`) and 1.370% (`VSS`) (`runs/top_backend.rst`, section 6);
- the PLL's `lock`, now constrained as an asynchronous level into its two
  synchronizers, which removes its 25 hold cells;
- the top's clock stages: the lag of `clk_ring` behind `clk` is trimmed at
  each partition on global routes (R2 read 80.0 ps at one partition), and
  the scan enable's buffer tree is repaired with its case analysis lifted.

Open at the release, with their runs in `runs/`: hold at FF keeps a few ps
over the specification's uncertainty and OCV (+3.4 ps in the partition,
+5.4 ps at the top, +4.6 ps flat); the top keeps 264 hold cells (241 in
1.1), of which the estimate reads 150 as removable with 10 ps kept; the
top's Liberty views relate the main clock's arcs to `clk_ref`. Power, IR
drop and timing through the memories rest on the register files'
typical-only views, and the PLL's views on its figures.

## State

The RTL is frozen (specification, section 10). The flow reads timing as
the sign-off does (its placement tool's own timing aim is off): on R4's
layouts every hold WNS lies within 1.2 ps of the sign-off's at FF and every
setup WNS within 25 ps (`runs/correlation.rst`, section 6). Both levels
repair hold on global routes, with their scan chains reordered by clock
leaf after the tree: 73 hold cells a partition and 264 at the top.

## Running

The test command, which `.ci/run` calls from a clean checkout, is:

    make ci

It runs the model's unit tests and the check of the generated cases, the
sign-off's lock, design, bench, coverage and mutation checks on both levels, the
partition's flow through global placement with its constraint, macro and
supply checks and the floorplan check, the equivalence check of that netlist
against the RTL, and the early sign-off of both levels. `make signoff`
rebuilds both levels to GDS and runs the sign-off of each and the project's
own checks (with `SIGNOFF_ARGS=--record` it records the figures in
`runs/signoff.csv`), `make release` then runs the sign-off's release bars
on both levels, and `make handoff` collects the hand-off views into
`build/handoff` with a manifest. `make correlate`
compares the flow's final timing of both levels with their sign-off runs,
and `make hold-cells-sector` and `make hold-cells-top` sort the routed
levels' hold cells by class.

A metal-only change of the routed partition on its spare cells is made by
`make metal-eco LEVEL=pvf_sector PATCH=FILE` in `build/metal_eco/pvf_sector`,
and `make signoff-metal-eco` holds its base layers, pins and outline to the
release database and checks its routing (`runs/metal_eco.rst`; the patch
format is given in `flow/common/metal_eco.tcl`).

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
- `doc/release.rst`: release 1.2, its hand-off contents, figures, estimates and known weaknesses
- `tb/README.rst`: the testbench's test plan
- `runs/`: the run table and the records of the runs that decided something
