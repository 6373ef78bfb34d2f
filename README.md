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

The design is placed at both levels and is not signed off: clock trees,
routing, GDS and the whole sign-off run are still open. The following table
compares the targets with the figures measured so far, each with its run
(see `runs/`) and the commit that the figures come from.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Main clock at SS, 5% OCV, partition | 0.9242 ns, WNS at placement -46 ps or better | +35.7 ps, TNS 0 (placement, ideal clocks) | S5 | 306c42a |
| Main clock at SS, 5% OCV, top | 0.9242 ns, WNS at placement -46 ps or better | +28.9 ps, TNS 0 (placement, ideal clocks) | T1 | 8e7cab8 |
| Hold at SS and FF | 0 ps | not measured after a clock tree | open | |
| Sustained event rate | 487 clocks per event | 486 | bench `workload` | e964dd6 |
| Vertex word latency | 100 clocks | 94 | bench `latency` | e964dd6 |
| Last result latency | 370 clocks | 300 | bench `latency` | e964dd6 |
| Partition utilization | 52% | 52.2% | S5 | 306c42a |
| Channels between partitions | 12 um | 10 um | T1 | 8e7cab8 |
| Die aspect ratio | about 2:1 | 416.7 x 216.0 um (1.93:1) | T1 | 8e7cab8 |
| SLVT share | 35% | 21.0% partition, 7.8% top | S5, T1 | 306c42a, 8e7cab8 |
| Placed cells | about 207,000 | 140,000 (15,406 a partition, 17,098 top) | S5, T1 | 306c42a, 8e7cab8 |
| Static IR drop | 3% VDD and VSS, 2% VDDA | not measured | open | |
| DRC, LVS, antennas | clean | no routed layout yet | open | |

The placed total lies far below the planned 207,000 cells, because a
partition needs about 14,400 synthesized cells against the 24,000 estimated.
The weight engine was set to 12 multipliers (the larger of the two sizes)
after the first synthesis, which is the nearest to the plan that the
architecture allows without padding. The Ushba-PVF block specification,
section 9, gives the counts.

## State

Closed: the specification, interface and review documents, the reference
model, the RTL of both levels, the self-checking testbench (lock, design,
bench and mutation checks pass on both levels), constraints of both modes
with early sign-off passing on both levels, and both levels placed at SS
within the clock.

Open: scan stitching of the spine's own chain, clock trees, routing, GDS and
every layout, timing and deck check of the sign-off, flat timing, coverage,
and the project's own scan and four-state simulations. `signoff/pending`
lists every open check with its reason.

## Running

The test command, which `.ci/run` calls from a clean checkout, is:

    make ci

It runs the model's unit tests and the check of the generated cases, the
sign-off's lock, design, bench and mutation checks on both levels, the
partition's flow through global placement with its constraint, macro and
supply checks and the floorplan check, the equivalence check of that netlist
against the RTL, and the early sign-off of both levels. Other targets:
`make place-sector`, `make abstract-sector`, `make place-top`,
`make check-floorplan`.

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
