# Sturgeon-TC

Sturgeon-TC is the L1 texture cache of a GPU shader core: 64 KB in four
identical 16 KB bank partitions, 4-way, with cube-map seams, array layers,
four wrap modes and border colors. It takes one bilinear footprint request
per cycle and returns four texels per footprint in request order, with misses
to the L2 on a valid/ready port and fills under credit. A register ring at
200 MHz writes descriptors, border colors and the control register. It is
built in ASAP7 for 1.1 GHz at the slow corner, as a top level `tex_l1` and a
hardened bank partition `tex_bank` placed four times, with 38 SRAM macros.

![Placed top level](doc/tex_l1_placed.png)

The picture shows the placed top (commit f95b43d): the four banks in a row on
the strip of top-level logic along the south edge, with the descriptor and
border SRAMs at its west end.

## Status

The base revision has full-size RTL, testbench, constraints for every mode,
both levels placed at 909 ps with scan chains, and the bank routed to GDS
with hand-off views. The top is not routed, and nothing is signed off.
signoff/pending lists what the sign-off still fails, with its figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput, conflict-free | 1 footprint/cycle | 1.000 | bench `test=workload`, f95b43d |
| Hit latency | at most 16 cycles | 15 | bench `test=workload`, f95b43d |
| Bank cells | about 20,000 | 20,277 synthesized | runs/001, 8f9619c |
| Top's own cells | about 18,000 | 20,911 synthesized, 24,054 placed | runs/003, runs/005, f95b43d |
| Bank utilization (base) | near 51% | 50.9% placed, 55.5% routed | runs/002, runs/004 |
| Channels between banks | at most 12 um | 10.0 um | runs/003 |
| Outline | 1.3:1 | 348.4 x 268.1 um (1.2995) | runs/003 |
| Placed WNS at SS, bank | within 45 ps of zero | 0 ps | runs/002, c5a8a4b |
| Placed WNS at SS, top | within 45 ps of zero | 0 ps (+81 ps worst) | runs/005, f95b43d |
| Routed setup and hold, bank (sign-off) | not negative | +7.4 ps SS, +5.9 ps FF | runs/004, try 3, a00d131 |
| Static IR drop, bank | 0.5% share | 0.70% / 0.83% run 1, pass run 2 | runs/004 |
| SLVT share of cells | at most 28% | 4.7% bank, 2.9% top | runs/004, runs/005 |
| Coverage, lines and branches | 90% | 99.6% / 99.0% top, 100% bank | sign-off `coverage`, f95b43d |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels | sign-off `mutants` |
| Sign-off | SIGNOFF PASS | open: bank FAIL on its first layout, top not run | runs/004 |

Closed: the function checks that CI runs (`lock`, `design`, `bench`,
`coverage` and `mutants` on both levels), the early constraint checks,
equivalence of the placed bank netlist with the RTL, the floorplan targets
that the floorplan check holds, and the four-state check that no control
output is unknown after a reset. On the routed bank: equivalence with the
RTL, the scan flush of its six chains, DRC, LVS and routing (first layout).
Open: a whole sign-off of the current bank layout, the top's clock trees
with each bank's clock pin driven early by the bank's insertion delay,
routing, GDS and sign-off of the top, flat timing across the hierarchy, RTL
freeze and the outline derived from it, and the final revision.

## Use

The test command, which CI runs:

    make check

It runs the model's self-checks, the sign-off's function checks of both
levels (bench, coverage and mutants), the four-state reset check and its bad
input, the bank flow through detailed placement with its
constraint, macro and supply checks and their bad-input cases, equivalence
of the placed bank netlist with the RTL, the floorplan check, and the early
sign-off of both levels.

Other targets: `make place-bank`, `make place-top` (both levels through
detailed placement), `make route-bank gds-bank` (the bank to GDS),
`make scan-flush-bank`, `make views-bank` (the bank's abstract and timing
views, from the routed bank), `make model` (the two protocol models, outside CI), `make clean`.
Each stage keeps a stamp of its inputs' content and is redone only when that
changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and the synthesis, place-and-route, simulation and equivalence tools named
in tools/README.rst, with OpenROAD, Verilator, Python 3 and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`. `make model` needs rumur.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | behavioral models of the four SRAM macros and the clock gate cell |
| tb/ | the self-checking top-level testbench |
| model/ | the Python reference model and the Murphi protocol models |
| constraints/ | SDC by level and mode |
| flow/ | one Tcl script per flow stage, and each level's settings |
| tools/ | everything that names the tools |
| scripts/ | stamps, floorplan check, flow cases, pictures |
| signoff/ | sign-off configurations, locked limits, open items |
| designs/ | the design descriptions that the sign-off reads |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
| tests/cases/ | test inputs the project writes |
