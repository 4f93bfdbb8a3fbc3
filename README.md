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

The picture shows the routed top of the base revision (clean run 12,
runs/012): the four banks in a row on the strip of top-level logic along
the south edge, with the descriptor and border SRAMs at its west end and the
pins on the south edge. doc/tex_bank_routed.png shows the routed base bank,
doc/tex_bank_final_routed.png the final revision's bank and
doc/tex_l1_final_routed.png the final revision's top, all from the same run.

## Revisions

| Revision | What it is | Where it is built |
|---|---|---|
| base | the RTL in rtl/ and the bench in tb/ | `build/tex_bank`, `build/tex_l1` |
| final | the base with the fill bypass in the bank and a load enable on the top's fill bus: eco/final_rtl.patch and eco/final_tb.patch applied to a copy under `build/final/src` | `build/final/tex_bank`, `build/final/tex_l1` |

In the final revision a pass at the head of a bank's wait FIFO that waits on
its own fill pops in the cycle of the fill's second beat and takes its
texels from the beat (doc/spec.rst, Final revision: fill bypass). Its L2 must
send a fill's two beats on consecutive cycles (doc/interface.rst). The top's
fill queue loads the fill bus into the banks only with a forwarded beat, so
that the bus holds still between beats (doc/spec.rst, Fill bus at the top).
Both revisions have the same ports, outline, pins, macro placement, power
grid and targets. The final is laid out on the base's grid database.

## Status

Both levels of both revisions are closed. Clean run 14 (runs/013), one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a fresh clone with an
empty build folder at commit 8eb069a, said SIGNOFF PASS for all four
configurations, and every own check of both revisions passed in the same
run, the four-state reset check on each revision's source among them.
Every figure that it recorded in runs/signoff.csv equals clean run 12's
(runs/012, commit 761cbdf), and every target of release 1.1 below is met.

Release 1.1 is commit 97eb5ea, tagged `v1.1` (section Release), cut from
clean run 12. In it the four-state reset check ran on the base's source
only, and the tops' configurations took one capture-mode crossing on an
entry whose reason was untrue; commit 8eb069a removed that entry, and the
crossing passes as a synchronizer (runs/013). Release 1.0 (commit 00ff500,
tag `v1.0`) stays as it was; section Release 1.0 below gives its figures.

What changed from release 1.0 is the clock trees and the repair of hold,
and nothing in the RTL, the bench, the outline, the pins, the macro
placement or the grid:

- Both levels build their trees by levels from the registers up
  (flow/clock_levels.tcl, doc/spec.rst, Clocking) in place of the stock
  tree builder, with the clock gates moved to the middle of what they drive,
  SLVT clock cells, the upper nets at twice the width, and sizes balanced at
  SS and FF together. The top's trunk feeds the bank branch and its register
  tree from one tap, with a delay chain spread along the strip; the top's
  bank balance judges each length of that chain with its sizes tuned
  (flow/tex_l1_bank_clock.tcl).
- The memories' clocks lead the registers that write them, for the 50 ps
  of hold that the memories ask.
- Hold is repaired once, in the eco stage, on the routed wires (on their
  global routes at the top, with the ends that the routed wires leave under
  the margin mended on them), with the delay cells HB1xp67 to HB4xp67,
  aiming at the margin alone, and no hold buffer is taken out again. The
  banks' hold margin is 8 ps and the top's 10 ps; the top's repair keeps
  25 ps of setup on the paths that it lengthens.

The clock budget was reviewed before the trees were built
(doc/design_review.rst, C1 to C5). Clean runs 12 and 14 each said:

| Configuration | Verdict |
|---|---|
| tex_bank | SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record |
| tex_bank_final | SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record |
| tex_l1 | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record |
| tex_l1_final | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record |

The own checks of both revisions (targets, port slacks, flat timing in every
mode at SS and FF, scan flush with its cut-chain case, equivalence, the
grid's identity between the revisions, the four-state reset check on each
revision's source) passed in clean run 14; in clean run 12 the four-state
check ran on the base's source only. Every figure of the table comes from
clean run 12 at commit 761cbdf, as `scripts/release_figures.py` prints it
from that run's build, or from the own check named in its row, and clean
run 14 at commit 8eb069a gave each again.

| Target of release 1.1 | Limit | Base | Final | Source |
|---|---|---|---|---|
| Mean `clk` insertion at the top's registers, SS | at most 455 ps (569.5 / 561.7 in 1.0) | 411.5 ps | 446.3 ps | flow clock report of the routed top |
| Mean `clk` insertion at the top's registers, FF | none (359.0 / 349.4 in 1.0) | 288.4 ps | 314.8 ps | same |
| Banks' registers against the top's mean | within 10 ps at SS and FF | -6.4 to -5.4 ps (SS), 0.0 to +4.0 ps (FF) | -6.6 to -3.1 ps (SS), -6.2 to +0.9 ps (FF) | same |
| Bank tree, pin to registers, SS / FF | 245 / 163 ps budgeted (doc/spec.rst, Clocking) | 235.7 / 165.0 ps | 248.8 / 173.4 ps | the bank's flow clock report |
| Hold buffers, bank | at most 507 (base), 370 (final) | 155 | 265 | flow summary of the routed bank |
| Hold buffers, top | at most 1,776 (base), 1,828 (final) | 1,391 | 1,777 | flow summary of the routed top |
| Setup / hold at sign-off, bank | at least 1.0's: +6.3 / +4.0 ps (base), +17.7 / +5.6 ps (final) | +19.9 / +5.4 ps | +31.7 / +8.0 ps | sign-off `slack` |
| Setup / hold at sign-off, top | at least 1.0's: +17.7 / +6.1 ps (base), +17.4 / +5.6 ps (final) | +34.0 / +8.0 ps | +23.6 / +7.1 ps | sign-off `slack` |
| Flat timing, whole hierarchy | not negative, every mode at SS and FF | setup +27.4 ps (func SS), hold +8.1 ps (FF) | setup +15.8 ps (func SS), hold +8.1 ps (FF) | `make flat-timing` |
| Port budgets | every interface met | all met; worst setup +34.8 ps (miss, SS), worst hold +10.0 ps (miss, FF) | all met; worst setup +23.6 ps (miss, SS), worst hold +10.0 ps (ring, FF) | `make port-slacks-tex_l1` |
| SLVT share of cells, routed | at most 28% | bank 8.0%, top 9.0% | bank 13.1%, top 11.0% | `make targets-*` |
| Static drop, VDD | 0.5% a bank, 2.0% the top | bank 0.40%, top 1.98%, sum 2.38% | bank 0.40%, top 1.86%, sum 2.26% | sign-off `ir` |
| Static drop, VSS | 0.5% a bank, 2.0% the top | bank 0.35%, top 1.42%, sum 1.77% | bank 0.35%, top 1.50%, sum 1.85% | sign-off `ir` |

Two figures moved the wrong way from release 1.0 within their limits: the
base top's VDD drop from 1.97% to 1.98% of its 2.0% share, and the final
top's VSS drop from 1.43% to 1.50%. The top's power on the workload rose
by about 1% in both revisions (estimates on the memories' models); in the
base, 1.8 of its 2.2 mW are the clock tree's (3.57 to 5.39 mW). runs/012 gives every figure of both releases side by
side, level by level, the hold buffers of each level by class with their
causes, and the runs and attempts that led here.

Nothing is open. signoff/pending is empty.

### Release 1.0

Release 1.0 closed both revisions at both levels. One `make signoff THREADS=8
SIGNOFF_FLAGS=--record` from a fresh clone with an empty build folder
(clean run 7, runs/011) rebuilt both revisions to GDS, ran the project's own
checks and the sign-off of all four configurations, and wrote their rows of
runs/signoff.csv. It was started at commit 09aa2f9 and brought to commit
98fdb51, which only empties signoff/pending, before the final revision's
sign-off runs. It said:

| Configuration | Verdict |
|---|---|
| tex_bank | SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record |
| tex_l1 | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, faults, record |
| tex_bank_final | SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults, record |
| tex_l1_final | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, faults, record |

Every own check of both revisions passed in the same run. The base's
layouts are those of clean runs 4 and 6, cell for cell. signoff/pending was
empty at that release. Every figure below comes from clean run 7 unless its row names
another run. Release 1.0 is commit 00ff500 (section Release).

The RTL of the base is frozen at commit deacdc2. The outline derived at the
freeze (doc/spec.rst, Sizes and margins) is a goal of both levels' locked
limits.

| Target | Specification | Base | Final | Run |
|---|---|---|---|---|
| Hit throughput, conflict-free | 1 footprint/cycle | 1.000 | 1.000 | sign-off bench `test=workload` |
| Hit latency | at most 16 cycles | 15 | 15 | sign-off bench `test=workload` |
| Core clock, setup at SS with 5% OCV | 1.1 GHz (909 ps) | bank +6.3 ps, top +17.7 ps | bank +17.7 ps, top +17.4 ps | sign-off `slack`, every mode |
| Hold at SS and FF | not negative | bank +4.0 ps, top +6.1 ps | bank +5.6 ps, top +5.6 ps | sign-off `slack`, every mode |
| Flat timing, whole hierarchy | not negative | setup +7.2 ps (func SS), hold +6.5 ps (FF), every mode | setup +14.2 ps (func SS), hold +5.6 ps (FF), every mode | `make flat-timing`, `make flat-timing-final` |
| Uncertainty | 25 ps setup, 8 ps hold | in every mode's constraints | the same constraints | constraints/ |
| Request port, input | 360 ps | worst setup +27.2 ps (SS), hold +15.2 ps (FF) | worst setup +90.7 ps, hold +13.9 ps | `make port-slacks-tex_l1`, `-final` |
| Fill port, input | 450 ps | worst setup +107.8 ps, hold +13.9 ps | worst setup +123.6 ps, hold +13.8 ps | same |
| Return port, output | 320 ps | worst setup +45.5 ps, hold +21.8 ps | worst setup +80.4 ps, hold +24.7 ps | same |
| Miss port, output | 500 ps | worst setup +20.4 ps, hold +18.4 ps | worst setup +25.9 ps, hold +16.4 ps | same |
| Ring ports | 2.0 ns each way | worst setup +2,313 ps, hold +13.4 ps | worst setup +2,304 ps, hold +13.8 ps | same |
| Ring clock | 200 MHz, asynchronous | 5.0 ns in every mode, crossings listed and checked | the same | sign-off `slack`, `crossings` |
| Scan shift | 100 MHz | shift mode timed at 10 ns, met at SS and FF | the same | sign-off `slack` |
| Full scan | every flop on a chain | bank 6 chains of at most 1,500; top 32 chains (24 through the banks), longest 1,330; 0 flops on no chain (the top's 6 reset synchronizer stages stay off by design) | the same chains | `make targets-*`, scan flush |
| Clock gating | | 76.8% of the bank's flops and 72.8% of the top's behind a clock gate | bank 79.6%, top 72.8% | `make targets-*` |
| SLVT share of cells | at most 28% | bank 4.8%, top 4.1% (routed) | bank 7.1%, top 6.4% (routed) | `make targets-*` |
| Bank utilization, detail placement | 55% final, near 51% base | 51.0% (53.8% routed) | 53.3% (56.0% routed) | `make targets-tex_bank-placed`, `-final-placed` |
| Bank cell growth, final over base | about 8% | | +7.7% placed (24,317 against 22,578) | `make targets-tex_bank-final-placed` |
| Channels between banks | at most 12 um | 10.044 um | the same floorplan | `make targets-tex_l1` |
| Outline | 1.3:1 | 348.408 x 268.11 um (1.2995), 93,412 um2; bank 75.6 x 205.74 um | the same, frozen | `make targets-tex_l1`, sign-off `frozen` |
| Pins | four wide interfaces south in the neighbors' bit order, ring and clocks west | south: request, return, miss and fill on M3; west: clocks, resets, scan and ring on M4 | the same, frozen | floorplan check, sign-off `frozen` |
| Routing layers | banks M1 to M5, top M1 to M7, M8 and M9 power | banks M2 to M5 signals, M5 supply pins; top M2 to M7 signals, M8 and M9 supply only | the same | sign-off `routing` |
| Static drop, VDD | 2.5% a rail (0.5% bank, 2.0% top) | bank 0.40%, top 1.97%, sum 2.37% | bank 0.40%, top 1.85%, sum 2.25% | sign-off `ir` |
| Static drop, VSS | 2.5% a rail (0.5% bank, 2.0% top) | bank 0.38%, top 1.38%, sum 1.76% | bank 0.38%, top 1.43%, sum 1.81% | sign-off `ir` |
| Bank cells | about 20,000 | 20,268 synthesized, 22,578 placed, 24,098 routed (1,015 hold buffers) | 21,550 synthesized, 24,317 placed, 25,674 routed (741 hold buffers) | flow summaries, sign-off `size` |
| Top's own cells | about 18,000 | 20,995 synthesized, 24,440 placed, 29,486 routed (3,552 hold buffers) | 21,232 synthesized, 24,874 placed, 30,205 routed (3,657 hold buffers) | flow summaries, sign-off `size` |
| Whole cache, placed cells | about 98,000 | 114,752 placed (102,001 synthesized); `MISS_ENTRIES` = 13 was set by the bank's count (runs/001, runs/002) | 122,142 placed (107,366 synthesized, the sign-off's count) | flow summaries |
| Power, workload | | 48.0 mW a bank, 220.4 mW the whole top with its four banks | 45.6 mW a bank, 204.8 mW the whole top with its four banks | sign-off `power` |
| Coverage, lines and branches | 90% | bank 100% / 100%, top 99.7% / 99.0% | bank 100% / 100%, top 99.7% / 99.0% | sign-off `coverage` |
| Mutants caught | 85% of all, 70% of control | bank 30 of 30, 20 of 20; top 30 of 30, 20 of 20 | bank 30 of 30, 20 of 20; top 29 of 30, 20 of 20 | sign-off `mutants` |
| Sign-off | SIGNOFF PASS | bank PASS (28 checks), top PASS (29 checks) | bank PASS (29 checks), top PASS (30 checks) | clean run 7 |

Closed: all four configurations in clean run 7, and the base's in clean runs
4 and 6 before it, with bench, gate simulation, coverage, mutants,
equivalence, crossings, slack in every mode and corner, clocks, static drop,
DRC and LVS among the sign-off's checks, and for the final the frozen
floorplan (outline, pins, pin order, macro placement, grid layers M8 and
M9). The own checks of both revisions in the same run: equivalence of the
routed netlists of both levels with the RTL, proved by the equivalence
checker; the scan flush through every chain on the final netlists, with a
cut chain failing as it must; flat timing of the whole hierarchy in every
mode at SS and FF; the targets and port slacks; the project's check of the
final's supply wiring on M1 to M7 against the base; and, on the base's
source alone in that release, the four-state check that no control output
is unknown after a reset. The test command adds the final's fill bus hold
check, with the base's fill queue as its bad input.

Weaknesses, listed and not mended: the final bench leaves one mutant alive
in the data SRAM enable (`adv_pop && head_block` stuck at 1, which adds
unused reads only): the final top's draw in clean run 7 caught 29 of 30. A
bench check through hierarchical references caught it, but the sign-off
refuses benches that reach inside the design. The fill bus's load enable at
the top is invisible at the ports, so the sign-off's bench cannot catch a
mutant that loads the bus at every edge; `tools/fill_bus_hold.sh` checks it
on the fill queue alone. The base bench counts the power-up edges one apart
in the four-state simulator and in Verilator, because it changes `rst_n` at
a falling edge and samples it there; the sign-off runs it in Verilator. The
router's own timer reads the bank's output ports about 30 ps worse than the
sign-off, so `make port-slacks-tex_bank` fails on a layout that the
sign-off passes; the sign-off's figure stands. In one rehearsal of CI at
commit e3b12d2 the sign-off's mutant check of the base top stopped because
one of its benches did not start ("Text file busy", when the tool launched
a script that it had just written). The next rehearsal at the same commit
passed all 10 checks. The test command does not retry. CI at commit 0e6dc81 failed when
`tools/xcheck.sh` and its bad-input run, started side by side, shared one
output folder and the first removed it under the second; commit 761cbdf
gives each its own folder. Release 1.0's checkout (tag `v1.0`) still has
that race: its test command passed all 10 checks in a fresh clone at
commit 00ff500 with an empty home on 2026-12-21, and can fail on it. The
four-state reset check judges the control outputs and that each burst of
traffic after a reset is taken and returned in full. Of the final's own
registers, removing the reset of the wait FIFO's `fill_fault` fails it (a
bad input of the test command), and removing that of `read_bypass` in the
bank's texel select passes it: that register loads at every edge, so it is
known from the first edge after reset, before any pop, and its unknown
reaches only the clock gate of the texel words in that cycle.

## Release

Release 1.1 is commit 97eb5ea, tagged `v1.1`. It holds clean run 12's rows
of runs/signoff.csv; the flow's inputs are those of commit 761cbdf, which
clean run 12 built and signed off, and commit 97eb5ea changes only
documents, records and pictures. At that commit, in clean run 12's folder
and build, each configuration then passed `signoff run signoff/NAME.toml
--release -j 8` in a run of its own, one after the other, each with its
`record` check comparing its figures with clean run 12's rows:

| Configuration | Release run |
|---|---|
| tex_bank | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| tex_bank_final | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults |
| tex_l1 | SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| tex_l1_final | SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults |

`make handoff` and `make handoff-final` then wrote both revisions' views
(section Hand-off views) from the same build at commit 97eb5ea.

Release 1.0 is commit 00ff500, tagged `v1.0`. It holds clean run 7's rows
of runs/signoff.csv; the flow's inputs are those of the commits that clean
run 7 built and signed off (09aa2f9 and 98fdb51), and later commits change
documents only. At that commit, in clean run 7's folder and build, each
configuration then passed `signoff run signoff/NAME.toml --release -j 8` in
a run of its own, one after the other:

| Configuration | Release run |
|---|---|
| tex_bank | SIGNOFF PASS, 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults |
| tex_bank_final | SIGNOFF PASS, 30 passed; not applicable: antenna, rebuilt, levels, faults |
| tex_l1 | SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, rebuilt, faults |
| tex_l1_final | SIGNOFF PASS, 31 passed; not applicable: antenna, rebuilt, faults |

The hand-off views of both revisions (section Hand-off views) were written
from the same build at commit 00ff500.

## Hand-off views

`make handoff` writes the base revision's views into `build/handoff/base`,
and `make handoff-final` the final's into `build/handoff/final`, from the
routed databases of the build folder. They are not committed. Each folder
holds a MANIFEST.txt naming the command and database of every file.

| File | Contents |
|---|---|
| tex_l1.gds, tex_bank.gds | the merged layout of the top with its banks, and the bank's own |
| tex_l1.lef, tex_bank.lef | abstracts |
| tex_l1_slow.lib, tex_l1_typical.lib, tex_l1_fast.lib | the top's timing views at SS, TT and FF, and the bank's that it was built with |
| tex_l1.v, tex_bank.v | final netlists with scan, without tap and fill cells |
| tex_l1.spef, tex_bank.spef | extracted parasitics of each level (the extraction rules have one model for all corners) |
| tex_l1_func.sdc, tex_l1_shift.sdc, tex_l1_capture.sdc and the bank's | constraints of each mode |

doc/integration.rst describes them and what the chip must provide around
the block. The views of release 1.1 were written by `make handoff` and
`make handoff-final` from clean run 12's build at commit 97eb5ea (section
Release); those of release 1.0 come from the build of its own tag.

## Use

The test command, which CI runs:

    make check

It runs the model's self-checks, the sign-off's function checks of both
levels (bench, coverage and mutants), the final revision's bench at both
levels, the four-state reset check on the source of each revision with its
bad inputs (the base's case on both revisions, and a case of the final's
own state on the final), the final's fill bus hold check and its bad input
(the base's fill queue), the bank flow through detailed placement with its
constraint, macro and supply checks and their bad-input cases, equivalence
of the placed bank netlist with the RTL, the floorplan check, and the early
sign-off of both levels.

Other targets: `make signoff` (both levels of both revisions from a clean
checkout to GDS, the project's own checks and the sign-off of each level,
the two revisions side by side with their logs in the build folder; `make
signoff-base` and `make signoff-final` run one revision's part),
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
of each mode into `build/handoff/base` (`make handoff-final` for the final);
the section above lists them.
`tools/xcheck.sh` runs the four-state reset check on the base's source and
`tools/xcheck.sh --final` on the final's (the base's RTL with
eco/final_rtl.patch applied to a copy); a patch from tests/cases/ as the
last argument is a bad input, which must fail. After each reset the bench
idles its inputs, then writes a descriptor on the ring, offers footprints
that miss and answers the misses as an L2, and every control output must be
known throughout.
`scripts/release_figures.py BUILD [NAME ...]` prints the figures of the
records' tables (insertion, skew, hold buffers, cells, power, static drop,
slack) from a build folder after `make signoff`, and stops on any that is
missing.
Each stage keeps a stamp of its inputs' content and is redone only when that
changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
`flock` for the sign-off runs of `make signoff`,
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
