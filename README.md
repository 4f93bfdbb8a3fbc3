# Sturgeon-TC

Sturgeon-TC is the L1 texture cache of a GPU shader core: 64 KB in four
identical 16 KB bank partitions, 4-way, with cube-map seams, array layers,
four wrap modes and border colors. It takes one bilinear footprint request
per cycle and returns four texels per footprint in request order, with misses
to the L2 on a valid/ready port and fills under credit. A register ring at
200 MHz writes descriptors, border colors and the control register. It is
built in ASAP7 for 1.1 GHz at the slow corner, as a top level `tex_l1` and a
hardened bank partition `tex_bank` placed four times, with 38 SRAM macros.

![Routed top level](doc/tex_l1_routed.png)

The picture shows the routed top (commit 4817304): the four banks in a row
on the strip of top-level logic along the south edge, with the descriptor
and border SRAMs at its west end and the pins on the south edge.

## Status

The base revision is routed to GDS at both levels and has been through the
sign-off whole. The bank is signed off: its whole sign-off said SIGNOFF PASS
(runs/006, flow of commit 2eb34f1, repeated on the same layout at commit
4817304). The top's first whole sign-off (runs/007, commit b3bef68) failed
nine items. Their fixes are in, and a second run on the layout of commit
4817304, with every check but the three project checks, leaves one item
open: the static IR drop on VSS (2.22% against 2.0%). signoff/pending lists
it with its figure. The RTL is frozen at commit deacdc2: from there on an RTL change
needs a reason from a report, a review or a failing test. The outline
derived at the freeze (doc/spec.rst, Sizes and margins) is a die-area goal of
both levels' sign-off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput, conflict-free | 1 footprint/cycle | 1.000 | bench `test=workload`, deacdc2 |
| Hit latency | at most 16 cycles | 15 | bench `test=workload`, deacdc2 |
| Bank cells | about 20,000 | 20,268 synthesized, 25,940 routed | runs/006, 2eb34f1 |
| Top's own cells | about 18,000 | 21,245 synthesized, 29,463 routed | runs/007, 4817304 |
| Bank utilization | 55% final, near 51% base | 51.0% placed (55.5% routed) | `make targets-tex_bank-placed`, 2eb34f1 |
| Channels between banks | at most 12 um | 10.044 um | `make targets-tex_l1`, 4817304 |
| Outline | 1.3:1 | 348.408 x 268.11 um (1.2995), 93,412 um2 | `make targets-tex_l1`, doc/spec.rst |
| Setup and hold, bank (sign-off) | not negative | +6.7 ps SS, +6.5 ps FF | runs/006, 2eb34f1 |
| Setup and hold, top (sign-off) | not negative | +13.4 ps SS, +5.5 ps FF, every mode | runs/007 run 2, 4817304 |
| Flat timing, whole hierarchy | not negative | setup pass (+0.3 ps func SS); hold -12.2 ps at FF on 193 output ports | `make flat-timing`, 4817304 |
| Clock skew, top and bank registers | | banks +5.8 to +7.7 ps off the top's mean at SS, +23 at FF | runs/007 |
| Static IR drop | 0.5% bank, 2.0% top | 0.40% bank; top 1.50% VDD, 2.22% VSS | runs/006, runs/007 |
| Power, workload | | 48.0 mW a bank, 27.6 mW the top's own | runs/006, runs/007 |
| SLVT share of cells | at most 28% | 4.9% bank, 4.7% top | `make targets-*` |
| Coverage, lines and branches | 90% | 99.7% / 99.0% top, 100% bank | sign-off `coverage`, 8cdb69f and 2eb34f1 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 at both levels | sign-off `mutants`, 8cdb69f and 2eb34f1 |
| Sign-off | SIGNOFF PASS | bank PASS; top open on the VSS drop | runs/006, runs/007 |

Closed: the bank's whole sign-off; at the top, every check of the sign-off
but the static drop on VSS, among them bench, gate
simulation, coverage, mutants, equivalence, crossings, slack in every mode
and corner, clocks, electrical, DRC and LVS; equivalence of both
routed netlists with the RTL, proved by the equivalence checker; the scan flush through all 32 chains
on the final netlists, with a cut chain failing as it must; flat setup at SS
and FF in every mode; the four-state check that no control output is
unknown after a reset; the floorplan and target checks with their bad
inputs.

Open: the top's static drop on VSS, worst at the border SRAM in the strip's
south-west corner; the top's record row, written once a whole run passes; flat hold at FF on 193
output ports, which the flat run judges against the mean over every
register, banks included, whose registers sit 23 to 28 ps after the top's
at FF. The final revision with the fill bypass is not started.

## Use

The test command, which CI runs:

    make check

It runs the model's self-checks, the sign-off's function checks of both
levels (bench, coverage and mutants), the four-state reset check and its bad
input, the bank flow through detailed placement with its
constraint, macro and supply checks and their bad-input cases, equivalence
of the placed bank netlist with the RTL, the floorplan check, and the early
sign-off of both levels.

Other targets: `make signoff` (both levels from a clean checkout to GDS, the
project's own checks and the sign-off of each level), `make place-bank`,
`make place-top` (both levels through detailed placement), `make route-bank
gds-bank`, `make route-top gds-top` (each level to GDS), `make
scan-flush-bank scan-flush-top`, `make views-bank` (the bank's abstract and
timing views, from the routed bank), `make flat-timing` (the whole hierarchy
by mode and corner), `make targets-tex_bank targets-tex_bank-placed
targets-tex_l1` (SLVT share, utilization, channels, outline),
`make flat-timing-cases targets-cases` (those checks on their bad inputs),
`make model` (the two protocol models, outside CI), `make clean`.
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
| scripts/ | stamps, floorplan and target checks, flat timing, scan flush, flow cases, pictures |
| signoff/ | sign-off configurations, locked limits, open items |
| designs/ | the design descriptions that the sign-off reads |
| doc/ | specification, interface, design review |
| runs/ | run table and records |
| tests/cases/ | test inputs the project writes |
