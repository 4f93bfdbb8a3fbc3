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

The picture shows the routed top (commit de432d0): the four banks in a row
on the strip of top-level logic along the south edge, with the descriptor
and border SRAMs at its west end and the pins on the south edge.

## Status

The bank is signed off and the top is one check short. One `make signoff`
from a fresh clone with an empty build folder, at commit de432d0, rebuilt
both levels to GDS and ran the project's own checks, which all passed. The
bank's sign-off said SIGNOFF PASS (28 checks). The top's failed one check:
the slew limit on 99 pins of the scan enable tree at SS (0.471 ns against
0.32 ns), where a two-drive buffer feeds 16 buffers over 245 um of routed
wire (runs/008). signoff/pending lists it. Every figure below comes from
that run unless its row names another. The RTL is frozen at commit deacdc2;
from there on an RTL change needs a reason from a report, a review or a
failing test. The outline derived at the freeze (doc/spec.rst, Sizes and
margins) is a goal of both levels' locked limits.

The final revision with the fill bypass is planned, reviewed and written:
its plan is the last section of doc/spec.rst, its RTL and bench are patches
in eco/, its protocol models pass `make model`, and its bench passes at both
levels (CI runs it). Its first layout on the base's frozen floorplan
(runs/009) keeps outline, pins, macros and grid, and places the bank at
53.1%, but misses setup at SS on the fill bus into the banks. It is not
signed off.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Hit throughput, conflict-free | 1 footprint/cycle | 1.000 | sign-off bench `test=workload`, runs/008, de432d0 |
| Hit latency | at most 16 cycles | 15 | sign-off bench `test=workload`, runs/008, de432d0 |
| Core clock, setup at SS with 5% OCV | 1.1 GHz (909 ps) | bank +6.1 ps, top +19.5 ps, every mode | sign-off `slack`, runs/008, de432d0 |
| Hold at SS and FF | not negative | bank +4.0 ps, top +8.0 ps, every mode | sign-off `slack`, runs/008, de432d0 |
| Flat timing, whole hierarchy | not negative | setup +16.0 ps (func SS), hold +6.5 ps (FF), every mode | `make flat-timing`, runs/008, de432d0 |
| Uncertainty | 25 ps setup, 8 ps hold | in every mode's constraints | constraints/ |
| Request port, input | 360 ps | worst setup +95.3 ps (SS), hold +12.7 ps (FF) | `make port-slacks-tex_l1`, runs/008, de432d0 |
| Fill port, input | 450 ps | worst setup +125.8 ps, hold +12.9 ps | same |
| Return port, output | 320 ps | worst setup +116.7 ps, hold +17.6 ps | same |
| Miss port, output | 500 ps | worst setup +31.0 ps, hold +19.0 ps | same |
| Ring ports | 2.0 ns each way | worst setup +2,400 ps, hold +13.3 ps | same |
| Ring clock | 200 MHz, asynchronous | 5.0 ns in every mode, crossings listed and checked | sign-off `slack`, `crossings`, runs/008 |
| Scan shift | 100 MHz | shift mode timed at 10 ns, met at SS and FF | sign-off `slack`, runs/008 |
| Full scan | every flop on a chain | bank 6 chains of at most 1,500; top 32 chains (24 through the banks), longest 1,330; 0 flops on no chain (the top's 6 reset synchronizer stages stay off by design) | `make targets-*`, scan flush, runs/008 |
| Clock gating | | 76.8% of the bank's flops and 72.8% of the top's behind a clock gate | `make targets-*`, runs/008 |
| SLVT share of cells | at most 28% | 4.8% bank, 4.2% top (routed) | `make targets-*`, runs/008 |
| Bank utilization | 55% final, near 51% base | 51.0% placed (53.8% routed) | `make targets-tex_bank-placed`, runs/008 |
| Channels between banks | at most 12 um | 10.044 um | `make targets-tex_l1`, runs/008 |
| Outline | 1.3:1 | 348.408 x 268.11 um (1.2995), 93,412 um2; bank 75.6 x 205.74 um | `make targets-tex_l1`, doc/spec.rst |
| Pins | four wide interfaces south in the neighbors' bit order, ring and clocks west | south: request, return, miss and fill on M3; west: clocks, resets, scan and ring on M4 | floorplan check in CI, doc/integration.rst |
| Routing layers | banks M1 to M5, top M1 to M7, M8 and M9 power | banks M2 to M5 signals, M5 supply pins; top M2 to M7 signals, M8 and M9 supply only | floorplan check, sign-off `routing` |
| Static drop, VDD | 2.5% a rail (0.5% bank, 2.0% top) | bank 0.40%, top 1.97%, sum 2.37% | sign-off `ir`, runs/008 |
| Static drop, VSS | 2.5% a rail (0.5% bank, 2.0% top) | bank 0.38%, top 1.39%, sum 1.77% | sign-off `ir`, runs/008 |
| Bank cells | about 20,000 | 20,268 synthesized, 22,578 placed, 24,097 routed (1,015 hold buffers) | runs/008 |
| Top's own cells | about 18,000 | 20,979 synthesized, 24,265 placed, 28,995 routed (3,013 hold buffers) | runs/008 |
| Whole cache, placed cells | about 98,000 | 114,577 placed (102,051 synthesized); `MISS_ENTRIES` = 13 was set by the bank's count (runs/001, runs/002) | runs/008 |
| Power, workload | | 48.0 mW a bank, 220.3 mW the whole top with its four banks | sign-off `power`, runs/008 |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 99.7% / 99.0% | sign-off `coverage`, runs/008 |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30, 20 of 20; top passed (sign-off `mutants`) | sign-off `mutants`, runs/008 |
| Sign-off | SIGNOFF PASS | bank PASS (28 checks), top FAIL with 28 checks passed, open on the slew limit | runs/008, de432d0 |

Closed: the bank's whole sign-off, and every check of the top's but the
slew limit, in one clean run, with bench, gate simulation, coverage,
mutants, equivalence, crossings, slack in every mode and corner, clocks,
static drop, DRC and LVS among them; equivalence of both routed netlists with the RTL, proved by the
equivalence checker; the scan flush through all 32 chains on the final
netlists, with a cut chain failing as it must; flat timing of the whole
hierarchy in every mode at SS and FF; the four-state check that no control
output is unknown after a reset; the floorplan, target and port-slack
checks with their bad inputs.

Open: the top's slew limit on the scan enable tree, and with it the top's
SIGNOFF PASS from one clean run; the final revision's timing closure and
sign-off, its hand-off views and release 1.0. The final's bench leaves one mutant alive in the data SRAM
enable (a stuck enable adds unused reads only). The base bench counts the
power-up edges one apart in the four-state simulator and in Verilator,
because it changes `rst_n` at a falling edge and samples it there; the
sign-off runs it in Verilator. The router's own timer reads the bank's
output ports about 30 ps worse than the sign-off, so `make
port-slacks-tex_bank` fails on a layout that the sign-off passes; the
sign-off's figure stands.

## Use

The test command, which CI runs:

    make check

It runs the model's self-checks, the sign-off's function checks of both
levels (bench, coverage and mutants), the final revision's bench at both
levels, the four-state reset check and its bad input, the bank flow through detailed placement with its
constraint, macro and supply checks and their bad-input cases, equivalence
of the placed bank netlist with the RTL, the floorplan check, and the early
sign-off of both levels.

Other targets: `make signoff` (both levels of both revisions from a clean
checkout to GDS, the project's own checks and the sign-off of each level),
`make place-bank`,
`make place-top` (both levels through detailed placement), `make route-bank
gds-bank`, `make route-top gds-top` (each level to GDS), `make
scan-flush-bank scan-flush-top`, `make views-bank` (the bank's abstract and
timing views, from the routed bank), `make flat-timing` (the whole hierarchy
by mode and corner), `make targets-tex_bank targets-tex_bank-placed
targets-tex_l1` (SLVT share, utilization, channels, outline),
`make flat-timing-cases targets-cases` (those checks on their bad inputs),
`make port-slacks-tex_l1` (worst slack of each interface against its
budget), `make hold-buffers-tex_bank hold-buffers-tex_l1` (where the hold
buffers sit), `make model` (the protocol models of both revisions, outside
CI), `make clean`. The final revision: `make final-src` (the base's RTL and
bench with the patches of eco/ applied to a copy under `build/final/src`),
`make synth-bank-final`, `make final-bench` (which CI runs) and `make
final-function`. The final's own checks run the base's on its routed levels:
`make scan-flush-bank-final scan-flush-top-final`,
`make equivalence-final-bank-final equivalence-final-top-final` (against the patched copy),
`make targets-tex_bank-final targets-tex_bank-final-placed targets-tex_l1-final` (the placed bank also reports its cell growth over the base's),
`make targets-cases-final` (those targets on their bad inputs),
`make port-slacks-tex_l1-final`,
`make flat-timing-final` (results in `build/final/flat`),
`make image-routed-bank-final image-routed-top-final`,
and `make signoff-final`, the final's part of `make signoff`. Hand-off views: `make handoff` writes the base's GDS,
abstracts, Liberty at SS, TT and FF, netlists with scan, SPEF and the SDC
of each mode into `build/handoff/base` (`make handoff-final` for the final,
once it is laid out); doc/integration.rst describes them.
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
| scripts/ | stamps, floorplan, target and port-slack checks, flat timing, scan flush, hand-off views, flow cases, pictures |
| signoff/ | sign-off configurations of both revisions, locked limits, open items |
| designs/ | the design descriptions that the sign-off reads |
| doc/ | specification, interface, design review, integration notes, layout pictures |
| eco/ | the final revision's RTL and bench patches and their make rules |
| runs/ | run table and records |
| tests/cases/ | test inputs the project writes |
