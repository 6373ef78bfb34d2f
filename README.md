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

The picture shows the routed top of run C16, whose layout run R2 rebuilt
exactly, without its supply wires,
drawn by `make readme-picture` from the routed layout (a generated file,
as is `doc/pictures/pvf_sector_final.png`, the routed partition).

## Targets and measured results

Both levels are signed off at their targets in run R2, the release run of
release 1.1: `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 577740e with an empty
build folder gives SIGNOFF PASS for the partition and for the top with its
eight partitions (the die-area goals among the checks), the project's own
checks pass, and the sign-off's release bars pass at both levels. R2 rebuilt the layouts of runs B9 and C16 exactly
(`runs/top_backend.rst`, section 5). The following table compares the
targets with the measured figures, each with its run (see `runs/`) and the
commit that the figures come from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, 5% OCV, partition | 0 ps at 0.9242 ns | +65.8 ps, TNS 0 (sign-off) | R2 | 577740e |
| Hold at SS and FF, partition | 0 ps | +4.2 ps at FF, +24.9 ps at SS (sign-off) | R2 | 577740e |
| Setup at SS, 5% OCV, top | 0 ps at 0.9242 ns | +46.3 ps func, +562.9 ps shift, TNS 0 (sign-off) | R2 | 577740e |
| Hold at SS and FF, top | 0 ps | +7.1 ps at FF, +22.0 ps at SS (sign-off) | R2 | 577740e |
| Flat timing, both levels | 0 ps | setup +40.6 ps at SS, hold +4.8 ps at FF | R2 | 577740e |
| Sustained event rate | 487 clocks per event | 486 | R2, bench `workload` | 577740e |
| Vertex word latency | 100 clocks | 94 | R2, bench `latency` | 577740e |
| Last result latency | 370 clocks | 300 | R2, bench `latency` | 577740e |
| Partition utilization | 52% | 49.6% placed, 50.2% routed | R2 | 577740e |
| Channels between partitions | 12 um | 10 um | R2 | 577740e |
| Die aspect ratio | about 2:1 | 424.5 x 219.2 um (1.94:1) | R2 | 577740e |
| SLVT share | 35% | 7.3% partition, 7.7% top | R2 | 577740e |
| Static IR drop, partition | 1% of the 3% | 0.417% VDD, 0.395% VSS | R2 | 577740e |
| Static IR drop, top | 2% VDD and VSS, 2% VDDA | 1.854% VDD, 1.966% VSS, 0.398% VDDA | R2 | 577740e |
| DRC, LVS | clean | clean at both levels (no judged DRC marker) | R2 | 577740e |
| Placed cells | about 207,000 | 142,869 (15,632 a partition, 17,813 top) | R2 | 577740e |

The cell total lies below the planned 207,000, because a partition needs
about 14,400 synthesized cells against the 24,000 estimated, and fell from
175,672 (C12) to 147,081 (R1) and 142,869 (R2) as hold was repaired at the
sign-off's reading and then only where it misses (`runs/hold_cells.rst`:
769 hold cells on the die against 31,357 in C12). The weight
engine was set to 12 multipliers (the larger of the two sizes) after the
first synthesis, which is the nearest to the plan that the architecture
allows without padding. The Ushba-PVF block specification, section 9,
gives the counts. Power and IR figures rest on the memories' typical-only
views and are estimates (212.3 mW at TT for the block in R2). The DRC deck
runs on a sample of windows (36 of 80 in the partition, 190 of 946 in the
top), as the sign-off draws them; two further draws at each level (seeds
11 and 23) judged no marker on the layouts of R1 and of R2
(`runs/release.rst` and `runs/release_r2.rst`, section 4).

## Release 1.1

Release 1.1 is commit b056c0e, signed off in run R2
(`runs/release_r2.rst`): `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of 577740e, then `make release` and `make handoff` at b056c0e,
which adds only R2's records. Both levels pass the whole sign-off and the
release bars, every own check passes, and `signoff/pending` is empty. The
hand-off folder (`build/handoff`, with its manifest) holds both levels' GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and mode SDC, the PLL views,
the partition budgets, flat timing and IR drop. `doc/release.rst` lists the
contents, figures, estimates and known weaknesses, and
`doc/integration.rst` is written for the chip integrator.

Release 1.1 replaces release 1.0 (commit b992e89, run R1,
`runs/release.rst`), which had the same RTL, constraints and floorplans:
the flow's hold repair now pads only the ends that miss its margin (the
repair's default also padded ends that met it), and the top repairs hold on
global routes, one corner and mode a session, with its scan chain reordered
by clock leaf and its ring tree delay measured against the specification's
window (`runs/hold_cells.rst`, section 4; `runs/top_backend.rst`, section
5). Open at the release, with their runs in `runs/`: the top's IR drop
stays above 90% of its 2% share (`VSS` 1.966%, `VDD` 1.854%), because the
sign-off draws each partition's current at its centre and the M8 straps
carry it up to 24 um to the nearest bump column; hold at FF keeps a few ps
over the specification's uncertainty and OCV (+4.2 ps in the partition,
+7.1 ps at the top, +4.8 ps flat); 25 of the top's hold cells pad the PLL's
`lock` into its synchronizer; the top's Liberty views relate the main
clock's arcs to `clk_ref`. Power, IR drop and timing through the memories
rest on the register files' typical-only views, and the PLL's views on its
figures.

## State

The RTL is frozen (specification, section 10). The flow reads timing as
the sign-off does (its placement tool's own timing aim is off): on R2's
layouts every hold WNS lies within 0.9 ps of the sign-off's at FF and every
setup WNS at SS within 11 ps; one setup WNS at FF differs by 31.2 ps, on a
lockup latch with over 300 ps of slack (`runs/correlation.rst`, section 5).
Both levels repair hold on global routes, with their scan chains reordered
by clock leaf after the tree: 66 hold cells a partition and 241 at the top,
against 435 and 826 at release 1.0.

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
- `doc/release.rst`: release 1.1, its hand-off contents, figures, estimates and known weaknesses
- `tb/README.rst`: the testbench's test plan
- `runs/`: the run table and the records of the runs that decided something
