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

The picture shows the routed top of run C12 without its supply wires,
drawn by `make readme-picture` from the routed layout (a generated file,
as is `doc/pictures/pvf_sector_final.png`, the routed partition).

## Targets and measured results

Both levels are signed off at their targets: the whole sign-off run of each
gives SIGNOFF PASS, the partition in run B7 and the top, with the eight
partitions, in run C12. Run C12 is `make signoff` from a clean checkout at
commit 6a678d2: it rebuilt both levels to GDS, passed the partition's
sign-off again with B7's figures, then the top's sign-off and the project's
own checks.
The following table compares the targets with the measured figures, each
with its run (see `runs/`) and the commit that the figures come from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, 5% OCV, partition | 0 ps at 0.9242 ns | +138.3 ps, TNS 0 (sign-off) | B7 | a24f529 |
| Hold at SS and FF, partition | 0 ps | +10.8 ps at FF (sign-off) | B7 | a24f529 |
| Setup at SS, 5% OCV, top | 0 ps at 0.9242 ns | +149.2 ps func, +244.4 ps shift, TNS 0 (sign-off) | C12 | 6a678d2 |
| Hold at SS and FF, top | 0 ps | +7.4 ps at FF (sign-off) | C12 | 6a678d2 |
| Flat timing, both levels | 0 ps | setup +134.1 ps at SS, hold +4.8 ps at FF (shift) | C12 | 6a678d2 |
| Sustained event rate | 487 clocks per event | 486 | bench `workload` | a24f529 |
| Vertex word latency | 100 clocks | 94 | bench `latency` | a24f529 |
| Last result latency | 370 clocks | 300 | bench `latency` | a24f529 |
| Partition utilization | 52% | 49.7% placed, 54.2% routed | B7 | a24f529 |
| Channels between partitions | 12 um | 10 um | C12 | 6a678d2 |
| Die aspect ratio | about 2:1 | 424.5 x 219.2 um (1.94:1) | C12 | 6a678d2 |
| SLVT share | 35% | 8.9% partition, 11.8% top | C12 | 6a678d2 |
| Static IR drop, partition | 1% of the 3% | 0.86% | B7 | a24f529 |
| Static IR drop, top | 2% VDD and VSS, 2% VDDA | 1.857% VDD, 1.968% VSS, 0.398% VDDA | C12 | 6a678d2 |
| DRC, LVS | clean | clean at both levels (no judged DRC marker) | B7, C12 | a24f529, 6a678d2 |
| Placed cells | about 207,000 | 175,672 (19,539 a partition, 19,360 top) | B7, C12 | a24f529, 6a678d2 |

The cell total lies below the planned 207,000, because a partition needs
about 14,400 synthesized cells against the 24,000 estimated. The weight
engine was set to 12 multipliers (the larger of the two sizes) after the
first synthesis, which is the nearest to the plan that the architecture
allows without padding. The Ushba-PVF block specification, section 9,
gives the counts. Power and IR figures rest on the memories' typical-only
views and are estimates. The DRC deck runs on a sample of windows (36 of
80 in the partition, 190 of 946 in the top), as the sign-off draws them.

## State

The RTL is frozen (specification, section 10) and both levels are signed
off. The project's own checks (`make signoff-checks`: scan shift through
every chain, four-state reset, flat timing across both levels at SS and FF
in both modes, PLL keep-out and `VDDA`, IR drop of both levels together,
floorplan targets and clock trees) pass on the routed levels of run C12.
`signoff/pending` is empty.

Known weaknesses, each described in `runs/`: the flat hold margin in shift
is 4.8 ps at FF; many of the partition's hold cells keep 30 to 40 ps of
slack after routing, because the tree stage pads them on placement wires;
the partition's IR drop rose from 0.42% to 0.86% with the new outline, at
two memory clock buffers on rail stubs that the memory grid's halo leaves
without a strap; the top's Liberty views relate the main clock's
arcs to `clk_ref` (see `doc/integration.rst`).

## Running

The test command, which `.ci/run` calls from a clean checkout, is:

    make ci

It runs the model's unit tests and the check of the generated cases, the
sign-off's lock, design, bench, coverage and mutation checks on both levels, the
partition's flow through global placement with its constraint, macro and
supply checks and the floorplan check, the equivalence check of that netlist
against the RTL, and the early sign-off of both levels. `make signoff`
rebuilds both levels to GDS and runs the sign-off of each and the project's
own checks, and `make handoff` collects the hand-off views.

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
- `tb/README.rst`: the testbench's test plan
- `runs/`: the run table and the records of the runs that decided something
