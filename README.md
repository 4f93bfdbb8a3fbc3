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

The picture shows the placed top: the four banks in a row on the strip of
top-level logic along the south edge, with the descriptor and border SRAMs at
its west end.

## Status

The base revision is at trial-netlist stage: full-size RTL, testbench,
constraints for every mode, and both levels placed at 909 ps. Nothing is
routed yet, and nothing is signed off. The placement figures below come from
the flow at commit c5a8a4b (the bank's repeated exactly in a clean checkout's
CI run), the bench figures from the sign-off's bench check at the same
commit, and the cell counts from record 001 at commit 8f9619c.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Hit throughput, conflict-free | 1 footprint/cycle | 1.000 | bench `test=workload` |
| Hit latency | at most 16 cycles | 15 | bench `test=workload` |
| Bank cells | about 20,000 | 20,277 synthesized, 22,510 placed | runs/001, runs/002 |
| Top's own cells | about 18,000 | 20,911 synthesized, 23,552 placed | runs/003 |
| Bank utilization (base) | near 51% | 50.9% | runs/002 |
| Channels between banks | at most 12 um | 10.0 um | runs/003 |
| Outline | 1.3:1 | 348.4 x 268.1 um (1.2995) | runs/003 |
| Placed WNS at SS, bank | within 45 ps of zero | 0 ps | runs/002 |
| Placed WNS at SS, top | within 45 ps of zero | 0 ps (+87 ps worst) | runs/003 |
| SLVT share of cells | at most 28% | 3.8% bank, 1.6% top | runs/002, runs/003 |
| Sign-off | SIGNOFF PASS | open: placement only | |

Closed: the function checks that CI runs (`lock`, `design`, `bench`,
`coverage` and `mutants` on both levels, with every drawn mutant caught),
the early constraint checks, equivalence of the placed bank netlist with the
RTL, the floorplan targets that the floorplan check holds, and the
four-state check that no control output is unknown after a reset. Line and
branch coverage is 99.6% and 99.0% over the top's RTL and 100% over the
bank's. Open: clock trees, scan stitching, routing, metal
fill and GDS, hand-off views from a routed bank, the whole sign-off run in
every mode, coverage, and the final revision. signoff/pending lists what the
sign-off still fails.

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
detailed placement), `make views-bank` (the bank's abstract and timing
views), `make model` (the two protocol models, outside CI), `make clean`.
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
