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

![Placed top level: eight partitions in mirrored pairs around the spine, PLL at the centre](doc/pictures/pvf_top_place.png)

The picture shows the placed top of run T1, drawn by `make readme-picture`
from the placed layout (it is a generated file).

## Targets and measured results

The partition `pvf_sector` is signed off: its whole sign-off run gives
SIGNOFF PASS (run B6). The top `pvf_top` is routed and streamed with the
eight partitions, and its whole sign-off run is not yet a pass (see State).
The following table compares the targets with the measured figures, each
with its run (see `runs/`) and the commit that the figures come from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup at SS, 5% OCV, partition | 0 ps at 0.9242 ns | +132.8 ps, TNS 0 (sign-off) | B6 | 22f1c12 |
| Hold at SS and FF, partition | 0 ps | +13.2 ps (sign-off) | B6 | 22f1c12 |
| Setup at SS, 5% OCV, top | 0 ps at 0.9242 ns | +170 ps, TNS 0 (sign-off) | C5 | 7870f4c |
| Hold at SS and FF, top | 0 ps | +1.5 ps at FF (sign-off) | C5 | 7870f4c |
| Sustained event rate | 487 clocks per event | 486 | bench `workload` | 22f1c12 |
| Vertex word latency | 100 clocks | 94 | bench `latency` | 22f1c12 |
| Last result latency | 370 clocks | 300 | bench `latency` | 22f1c12 |
| Partition utilization | 52% | 52.2% placed, 56.4% routed (miss) | S5, B6 | 306c42a, 22f1c12 |
| Channels between partitions | 12 um | 10 um | C5 | 7870f4c |
| Die aspect ratio | about 2:1 | 416.7 x 216.0 um (1.93:1) | C5 | 7870f4c |
| SLVT share | 35% | 10.4% partition, 13.6% top | B6, C5 | 22f1c12, 7870f4c |
| Static IR drop, partition | 1% of the 3% | 0.42% | B6 | 22f1c12 |
| Static IR drop, top | 2% VDD and VSS, 2% VDDA | 1.975% VDD, 1.762% VSS, 0.398% VDDA (levels add to 2.392% and 2.157% of 3%) | C6 | 7870f4c |
| DRC, LVS | clean | partition clean; top LVS clean, DRC see State | B6, C5 | 22f1c12, 7870f4c |
| Placed cells | about 207,000 | 174,130 (19,394 a partition, 18,978 top) | B6, C5 | 22f1c12, 7870f4c |

The cell total lies below the planned 207,000, because a partition needs
about 14,400 synthesized cells against the 24,000 estimated. The weight
engine was set to 12 multipliers (the larger of the two sizes) after the
first synthesis, which is the nearest to the plan that the architecture
allows without padding. The Ushba-PVF block specification, section 9,
gives the counts. Power and IR figures rest on the memories' typical-only
views and are estimates.

## State

The RTL is frozen (specification, section 10). Closed: the specification,
interface and review documents, the reference model, the RTL of both
levels, the self-checking testbench with full line and branch coverage and
the mutation bars met on both levels, constraints of both modes, and the
partition's sign-off (SIGNOFF PASS).

Open, each with its row in `signoff/pending`: the top's last whole run
(C5) passed every check it finished, but was cut off in its DRC step, so
the top's clean DRC figure (0 judged markers) comes from the run before,
on the previous layout with the same grid scripts. The top's `record`
needs a whole run with `--record`. Its `levels` check passes since the
partition's passing run (checked with `--only levels`). The project's own checks (`make
signoff-checks`) miss on the routed partition's utilization (56.4% against
52%) and on flat timing in shift, where hold misses by 96 ps at SS from the
scan inputs into the partitions. The top's hold at FF has 1.5 ps of margin,
because hold is repaired at SS only.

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
