Closure of the base revision
============================

Records 006 and 007 left the base with four faults of the layout and the
flow: the banks' registers late at FF, the top's static drop on VSS over
its share, hold buffers that the routed wires did not need, and no whole
passing run of the top. This record gives the cause and fix of each, the
runs that led there, and the clean ``make signoff`` that closes the base.
Figures marked flow are the router's own timer on extracted wires. Slacks
marked sign-off are from ``signoff run --only slack,electrical`` on the
layout named, or from the clean run where the table says so.

Bank hold buffers
-----------------

``make hold-buffers-tex_bank`` (``scripts/hold_buffer_report.tcl``) follows
the worst hold path through each hold buffer of the routed bank at both
corners. On the layout of record 006 it gave::

    hold buffers 2816, by the worst hold path through each (worse corner in brackets)
      2009  register QN -> memory fakeram_256x128 wd_in (fast)
       164  port lookup_tag -> register D (fast)
       123  port lookup_offset -> register D (fast)
        90  register QN -> memory fakeregfile_64x64 wdata_in (fast)
        89  register QN -> register SI (fast)
    buffers with more than 30 ps of hold slack beyond their own delay at both corners: 2150

Most sit between the line buffer and the data memories' write pins, whose
model asks for 50 ps of hold. On one such path (``high_beat[255]`` to
``g_data[3]`` ``wd_in[127]``) the clock tree stage read 24.5 ps of hold
slack at FF and the routed wires 66.0 ps: the data wire from the strip up
the memory's edge is about 20 ps slower routed than estimated, and the
memory's clock branch, a long wire to a buffer at the pin, about 22 ps
faster. Hold repair at the clock tree therefore placed buffers that the
routed wires do not need. Port budgets and the tree's derate were not the
cause: the port paths hold 24 of the 2,816.

Fixes: hold is repaired on the global routes only, and the eco stage
screens every hold buffer on the routed wires with the screen it used for
paths that miss setup (the output keeps more than 30 ps). The screen runs
with ``scan_en`` free, since the functional constraints leave the shift
paths untimed, and keeps a buffer whose two nets span 40 um or more, which
also repeats its signal. Where the routed wires leave hold under the
level's margin, the eco stage repairs hold on them and screens once more.

=============================  ===============  ===============
Bank                           Record 006       This record
=============================  ===============  ===============
Cells (hold buffers)           25,940 (2,816)   24,097 (1,015)
Utilization placed / routed    51.0% / 55.5%    51.0% / 53.8%
Setup SS, sign-off             +6.7 ps          see clean run
Hold FF, sign-off              +6.5 ps          see clean run
=============================  ===============  ===============

The 1,015 left are 621 on the data memories' write pins, 76 on the wait
FIFO's, 52 on shift paths and the rest on input ports.

Top clock structure
-------------------

The banks' branch ran from the clock port on its own, mostly wire, and the
register tree from the same port behind a chain of small delay buffers. A
wire scales from SS to FF by about 1.50 and the trees by 1.65 to 1.69, so a
balance set at SS left the banks' registers 23 to 28 ps late at FF. Every
path between a bank and the top carried the derate of both whole trees.

The top now has one trunk from ``clk`` (``clock_bank_root``,
``clock_bank_trunk_1``, ``clock_bank_tap``) to a tap under the middle of
the banks. The banks' H leaves the tap, and the register tree hangs from the
same tap behind a delay of BUFx4 to BUFx12 buffers, the tree's own cells.
The balance aims at SS and FF together and fails beyond 10 ps on the global
routes and on the extracted wires of the final stage. Extraction put the
banks 2 to 10 ps later than the global routes had, so the global-route
stage aims them 6 ps early. Common path pessimism now takes 16 ps off the
fill bus's setup paths.

The fill bus to the farthest bank then missed setup at SS by 5 ps in the
sign-off. Its fan-out registers are clocked 35 ps early (their input paths
from the fill pin register have about 600 ps in hand, and the banks' fill
pins 70 ps of hold at FF). Setup repair's new segments of a bus now take the
bus's M4 to M7 layers, and the last setup repair at the global routes keeps
the logic as it is, since a cone that it rebuilt left an inverter driving
140 um. The sign-off's extraction read hold on the texel buses about 6 ps
worse at FF than the flow's, so the top repairs hold at 10 ps.

==============================================  ==============  ==============
Flow's clock report, extracted                  Record 007      This record
==============================================  ==============  ==============
Top registers (9,313): insertion / skew, SS     517.7 / 25.6    546.8 / 46.0
Top registers: insertion / skew, FF             305.9 / 18.5    339.1 / 27.1
Bank clock pins, SS                             191.9 to 193.9  217.3 to 219.8
Banks' registers against the top's mean, SS     +5.8 to +7.7    +1.6 to +4.2
Banks' registers against the top's mean, FF     +22.9 to +24.7  +0.5 to +2.2
Hold buffers at the top                         3,501           3,102
==============================================  ==============  ==============

The top's skew includes the fill fan-out registers, 35 ps early on purpose.

Runs of the top on the way, each a rebuild from the stage that changed:

- Trunk alone: sign-off setup -5.2 ps on the fill bus to bank 0, hold
  passed; flow hold buffers 2,746.
- Early fill registers (20 ps), denser grid: the check at the clock tree
  stage failed at 11 ps, where the estimated wires put the two corners
  20 ps apart. The clock tree stage now balances without a bound.
- The balance loop kept a worse state after a better one (a variable reused
  inside the size trial); fixed.
- Global routes balanced, final stage 11.7 ps off: the aim of -6 ps on the
  global routes followed.
- A design repair added after the last setup repair buffered the fill bus
  for slew alone and lost 180 ps on it; taken out again.
- Hold repaired on the routed wires at 10 ps: 6,118 hold buffers, sign-off
  setup +31.0 ps and hold +9.5 ps. The repair reads new nets without wires
  and overshoots, so the screen runs again after it: 3,102 hold buffers,
  sign-off setup +31.8 ps and hold +1.8 ps (commit d3017c5's flow).

Static drop
-----------

The signoff's drop map (``ir/VSS.voltage.csv``) of record 007's layout read
4 to 8 mV at the first row of VSS bumps (y = 50 um), 10 to 13 mV over the
strip's south-west corner, and 15.4 mV at both 128x64 memories, whose whole
current the analysis puts into one node of one M4 pin at the macro's
middle. With the sign-off's layer values (M8 and M9 0.401 ohm a square, so
a 1.6 um strap has 0.25 ohm/um; a V4 cut 11.8 ohm) the path from the bumps
to the corner ran mostly down the M9 straps, each rail's every 25 um, and
the last 3 to 4 mV lay between the memory's node and its nearest M4-M5 vias.

Fixes: M8 and M9, which carry power alone, stand at 6.25 um instead of
12.5, so that each rail has a strap every 12.5 um. Every bump still lands
on a strap of its rail (the sources that ``scripts/bump_sources.py`` writes
from the new DEF equal the committed ones). Over the two 128x64 memories
the M5 straps are 0.216 um wide every 1.35 um, joined to M4 below and M6
above.

=========================  ==============  ==============
Top's static drop          Record 007      This record
=========================  ==============  ==============
VDD                        1.50%           1.48%
VSS                        2.22%           1.65%
=========================  ==============  ==============

Clean ``make signoff``
----------------------

Each run below is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a
fresh clone of the commit named, with an empty build folder.

First run, commit d3017c5. The bank said SIGNOFF PASS (28 checks passed)
and every own check passed: scan flush of both levels with the cut chain
failing as it must, equivalence of both routed netlists, targets, port
slacks, flat timing in every mode at SS and FF, and the four-state reset
check. The top's sign-off failed one check::

    FAIL  ir           0 of 2 items passed, 808 s
            fail drop/VDD: 2.8073 % (at most 2), 19.7 mV at u_bank3 (303.282, 156.87)
            fail drop/VSS: 2.6426 % (at most 2), 18.5 mV at u_bank1 (131.802, 156.87)

The top's earlier drop runs had been made without the bank's own sign-off
in the build folder, so the banks drew no power in them. In this run each
bank drew its sign-off figure, 48.0 mW. The current map shows where it
enters the top's grid: the analysis feeds each bank's current into every M5
pin strap at its two ends and its middle (rows of M5-M6 vias at 56.54,
153.74 to 164.54 and 250.94 um carried 21, 26 and 10 mA of bank 1's
68.8 mA), and the nearest M6 strap lay up to 7 um along the 0.12 um pin
(0.463 ohm a square), with one two-cut via (5.9 ohm) at its end. The M6
straps are now 0.544 um wide every 5.4 um, from an offset that puts a strap
of each rail within 0.7 um of every such point, and their vias to the pins
have four cuts. The run was stopped before its last checks.

With the denser M6 the repairs' last incremental routes moved the banks'
branch by up to 7 ps, and the global-route stage failed its bound (11.8 ps
from the aim). The banks are balanced once more at the end of that stage.
The layout then passed the sign-off's slack check (setup +20.7 ps, hold
+10.0 ps) but not its electrical check: the eco stage's hold repair, run
with scan_en free, had sized the scan enable tree down and left 101 pins
over the slew limit (0.463 ns against 0.32). The eco stage now repairs hold
under scan_en at 0 and at 1, as the global-route stage does.

Third run, commit de432d0. Every own check passed: scan flush of both
levels (6 and 32 chains) with the cut chain failing as it must, equivalence
of both routed netlists with the RTL, the targets of both levels, the
top's port slacks, flat timing in every mode at SS and FF (setup +16.0 ps
in func at SS, hold +6.5 ps at FF) and the four-state reset check. The
bank's sign-off said::

    SIGNOFF PASS tex_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_hit_footprints_per_cycle=1 bench_hit_latency_cycles=15 synth_cells=20268
      die_area_um2=15554 cell_area_um2=4937.2 power_mw=47.978 setup_slack_ns=0.006146 hold_slack_ns=0.003962

The top's static drop passed with the banks at 48.0 mW each: VDD 1.97%
and VSS 1.39% against 2.0%, which with the bank's 0.40% and 0.38% makes
2.37% and 1.77% a rail against the specification's 2.5%. Its slack passed
in every mode and corner. It failed the slew limit::

    FAIL  electrical   10 of 19 items passed, 352 s
            fail slew/func/SS: 99 pins over; worst load_slew4801/A 0.4713 ns (at most 0.32),
                 scan_enable_0_332/A 0.4711 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst load_slew3707/A 0.3512 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst load_slew3707/A 0.3355 ns (at most 0.32)

``scan_enable_1_13``, a BUFx2 RVT, drives 16 buffers of the scan enable
tree. In the first run its net had 111 um of routed wire and in this one
245 um, most of the new length on M5 to M7, where the denser M6 straps now
stand. Design repair on the global routes had not seen that length. The
next fix is a repair of slew on the extracted wires in the eco stage, which
the records' ECO notes found effective; signoff/pending lists the item.

The top's verdict::

    SIGNOFF FAIL tex_l1 (not signed off): 28 passed; failed: electrical; not applicable: frozen,
      antenna, rebuilt, faults, record
    figures: bench_hit_footprints_per_cycle=1 bench_hit_latency_cycles=15 synth_cells=20973
      die_area_um2=93412 cell_area_um2=5434.3 power_mw=220.28 setup_slack_ns=0.019494
      hold_slack_ns=0.00803 timed_endpoints=63034 exceptions=26

The run wrote both levels' figures to runs/signoff.csv. The bank's rows
are committed; the top's wait for a passing run. The routed pictures in
doc/ come from this run.

============================================  ==============  ==============
Top, clean runs                               Run 1 (d3017c5) Run 3 (de432d0)
============================================  ==============  ==============
Cells, routed (hold buffers)                  28,701 (3,102)  28,995 (3,013)
Setup SS / hold, sign-off                     +31.8 / +1.8 *  +19.5 / +8.0   
Static drop VDD / VSS, banks at 48.0 mW       2.81% / 2.64%   1.97% / 1.39%
Banks' registers against the top's mean, SS   +1.6 to +4.2    -4.5 to +2.1
Banks' registers against the top's mean, FF   +0.5 to +2.2    -3.7 to +3.1
Slew limit                                    passed          99 pins over
============================================  ==============  ==============

``*`` measured with ``--only slack,electrical`` on the working layout of
the same flow, which the clean run repeated cell for cell. The top held
3,501 hold buffers before this record and 3,013 after it.

Fourth run, commit 1cdd358. The cause of run 3's slew misses lay earlier
than the routed wires: with ``scan_en`` held at 0 the scan enable tree is
constant to the timer, and the setup repair on the global routes, which
sizes every cell for slack and area together, had sized its upper buffers
down to BUFx2 RVT. The flow's own electrical report, read with ``scan_en``
at 0 as well, saw none of it. A design repair on the extracted wires in the
eco stage mended the slews but also buffered the fill bus into the farthest
bank for slew and lost 45 ps of setup, so the eco stage now sizes up only
the driver of each net over 95% of the limit, in its own threshold flavor,
by up to three steps, and adds a buffer halfway to the loads where that is
not enough. In this run it sized 11 drivers of the top (the scan enable
tree's among them) and 3 of the bank, and added one buffer in each. The
final report reads slew with ``scan_en`` free.

Both levels said SIGNOFF PASS, and every own check passed: scan flush of
both levels with the cut chains failing as they must, equivalence of both
routed netlists, the targets, the top's port slacks, flat timing in every
mode at SS and FF (setup +7.2 ps in func at SS) and the four-state reset
check::

    SIGNOFF PASS tex_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=20268 cell_area_um2=4937.5 power_mw=47.977
      setup_slack_ns=0.006287 hold_slack_ns=0.003969
    SIGNOFF PASS tex_l1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=20995 cell_area_um2=5463.8 power_mw=220.45
      setup_slack_ns=0.017673 hold_slack_ns=0.006052 timed_endpoints=63034 exceptions=26
    PASS  ir    drop/VDD 1.9679 % (at most 2), 13.8 mV at u_bank3 (303.282, 156.87)
                drop/VSS 1.3831 % (at most 2), 9.68 mV at _22473_ (41.283, 10.26)

The bank's drop was 0.398% (VDD) and 0.379% (VSS), so the rails sum to
2.37% and 1.76% against 2.5%. The bank has 24,098 routed cells with 1,015
hold buffers, the top 29,486 with 3,552. The run wrote both levels' figures
to runs/signoff.csv, the top's for the first time, and they are committed.
The run was stopped in its final part, which at that commit still stopped
at the final bank's eco stage (record 010); the base's part had finished.

============================================  ==============  ==============
Top, clean runs                               Run 3 (de432d0) Run 4 (1cdd358)
============================================  ==============  ==============
Cells, routed (hold buffers)                  28,995 (3,013)  29,486 (3,552)
Setup SS / hold, sign-off                     +19.5 / +8.0    +17.7 / +6.1
Static drop VDD / VSS                         1.97% / 1.39%   1.97% / 1.38%
Slew limit                                    99 pins over    passed
Verdict                                       FAIL            PASS
============================================  ==============  ==============
