012: clock trees by levels, and hold repaired once (release 1.1)
================================================================

Release 1.0 clocked the top's registers 569 ps after the ``clk`` pin at SS
(359 ps at FF), and every path between a bank and the top carried 5% of
about 445 ps of unshared clock on each side. Its layouts held 3,552 hold
buffers in the base top and 1,015 in the base bank (3,657 and 741 in the
final), and the top's eco stage took out about as many as the global-route
stage had put in. This record covers the clock budget of doc/spec.rst
(Clocking), the trees built to it, and hold read class by class and repaired
once on the routed wires.

Trees
-----

The stock tree builder split the clock in two at almost every level. The
bank reached its registers through ten or eleven cells (341 ps at SS on the
routed bank of clean run 7). Its options were tried once each on the base
bank's placement, at the clock tree stage on estimated wires, each for a
reason that the paths gave:

==========================================================  =======  ===========
Builder option                                              Levels   SS mean ps
==========================================================  =======  ===========
as in release 1.0                                           10-11    354
BUFx16f and BUFx24 allowed, clusters of 32                  10-11    328
at most 100 um between buffers                              10-11    346
non-default rule on every level                             10-11    354
SLVT buffers                                                11       314
slew aim of 60 ps                                           9-11     363
clusters of 64 within 60 um, SLVT                           9-10     290
clusters of 64, SLVT, load ratio 1.2, 80 um between         10-11    275
==========================================================  =======  ===========

None changed the builder's depth, so the trees are now built by
flow/clock_levels.tcl from the registers up (doc/spec.rst, Clocking). Its
first build left each clock gate beside its enable logic, 70 um below the
middle of the 135 um of center channel that its registers span, and the long
wire behind the gate's weak cell put the gated registers 112 ps after the
free ones. Moving each gate to the middle of what it drives and sizing the
gates up to ICGx8DC took the skew to 53 ps before the balance and 18 ps
after it at SS. The balance first aimed every node at the mean of all
registers, which for the one node over every register is no aim at all, and
it took its smallest size and added 30 ps to every register. It now aims
each node at the mean of the registers elsewhere and leaves a node that
covers them all as built. A second pass samples twelve registers under each
gate and upper node, since the 26 line-buffer gates each spread their
registers over the whole channel.

At the top, the first build hung the register tree on the trunk's tap behind
a chain of delay buffers, with a buffer of the bank branch's own below the
tap. The banks then sat 17 ps before the top's registers at SS and 3 to 6 ps
after them at FF, so the global-route stage stopped at its bound of 10 ps
around an aim of -6 ps. The banks' side has more of its delay in wire, which
the corners do not scale, than the register tree and its chain of cells. The
tap now drives the pair buffers directly, the delay buffers stand 30 um apart
along the strip, the long upper nets of both trees run at twice the width,
and the pair buffers may take LVT and RVT cells, which slow down between FF
and SS more than SLVT cells and wires do.

Hold
----

Release 1.0's hold buffers were traced to the endpoints that they serve, at
FF on the routed databases of clean run 7 before the eco stage, and on its
final databases. The classes of the base bank, on the final database:

================================  =======  ================  ======  ==================================
Class                             Buffers  Launch / capture  CRPR    Cause
================================  =======  ================  ======  ==================================
data memories' write data         621      190 / 227 ps      8 ps    memory clock late, 50 ps of hold
other memories                    120      196 / 216 ps      11 ps   the same
input ports                       198      191 / 219-225 ps  none    reference and capture unshared
shift paths                       57       195 / 223 ps      11 ps   skew between chain neighbors
other                             19
================================  =======  ================  ======  ==================================

The launch of an input port is the reference register that the port budgets
count from, timed early, and the capture is timed late, with no common path
for the timer to credit back.

At the top the banks' input pins needed 1 buffer: the bank's fast view asks
111 to 169 ps of hold there, mostly its own insertion, and the pins kept 43
to 200 ps. The texel and other buses from the banks into the top took 1,342
(launch 141 ps at the bank pin, capture 384 ps, 11 ps of common path), the
top's own input ports 1,826, with about five BUFx2 each, the two top memories
134 and the shift paths 228. The global-route estimate
differed from the routed wires by a median of +0.2 to +3.5 ps; it was
pessimistic only at the memories' write pins and on the texel bus, by 7 to 14
ps, which the eco's screen of buffers with more than 30 ps of slack took out.

The fixes, by cause:

- The memories' clocks lead the registers that write them (35 ps at SS and
  25 ps at FF aimed, 12 to 33 ps reached), so the memory classes keep a few
  buffers where they had 741.
- The shorter trees cut the variation that a port path and a path between a
  bank and the top carry, and the delay cells ``HB1xp67`` to ``HB4xp67``,
  which the platform bars with its other fractional cells, are allowed for
  hold repair, so a miss takes one cell where it took several buffers.
- Hold is repaired once, in the eco stage on the extracted wires, with the
  level's margin, and no buffer is taken out again. Repaired on the global
  routes with the router's own padding for coupling, the base bank took 670
  buffers, of which the eco took 460 out and then put some back.

Hold classes of clean run 9's banks, read from their final databases at FF
before that run was cut off (clean run 10 repeated the same layouts), traced as
for release 1.0 above (the final bank's 1.0 figures in parentheses):

================================  ==============  ==============  ================  ======
Class                             Base 1.0        Base 1.1        Final 1.1 (1.0)   CRPR
================================  ==============  ==============  ================  ======
memories' write pins              741             36              18 (390)          9-13 ps
shift paths                       57              99              119 (121)         12 ps
input ports                       198             306             368 (179)         none
other                             19              28              42 (51)
================================  ==============  ==============  ================  ======

The memory classes are gone: the memories' clocks now come 11 to 33 ps
before the registers that write them. The input ports and the shift paths
took more. Their capture registers are the line buffers and the lookup
queue, which the routed tree clocks 29 to 36 ps after the reference register
of the port budgets at FF (launch 149 to 153 ps, capture 177 to 190 ps, both
with their derates), against 28 to 34 ps in release 1.0 on a tree half again
as long. The tree's skew at FF was 20 ps on the estimated wires of the clock
tree stage and 31 to 34 ps on the routed wires, mostly between the line
buffers' gated subtrees, each of which spans the 135 um of the channel. The
balance runs before routing and is not repeated on the routed wires.

Two more attempts at the input-port class were run on the final bank, each
from the same placement, and neither was kept:

- The gates and the levels above the leaves were balanced once more in the
  eco stage, on the extracted wires of the routed bank, as the clock tree
  stage balances them on estimated ones. It resized 69 of 937 nodes and took
  the skew from 28.4 to 26.0 ps at SS and from 29.8 to 30.0 ps at FF; the
  spread lies within the leaf groups and the gates' subtrees, which sizes
  of the upper nodes do not reach, and the resized nets' new routes left
  hold at -51.7 ps before the repair.
- The nodes over the registers that capture the input ports within 15 ps
  of hold (462 registers, 32 nodes) were led by 20 ps at SS and FF in a
  third pass of the balance. On the estimated wires of the clock tree stage
  the skew fell to 16.2 / 20.0 ps (SS / FF); on the routed wires the tree
  came 30 ps later and spread over 31.3 / 34.9 ps, and the bank took 669
  hold buffers against 547, the input ports 552 of them against 424. The
  estimate of the clock tree stage does not foretell the routed tree closely
  enough to aim a few registers 20 ps off the mean.

Most hold buffers were not needed at all. On the routed base top of clean run
10, 1,439 of its 3,083 hold buffers kept more than 30 ps of hold slack beyond
their own delay at both corners, and the texel buses from the banks held up
to 125 ps of delay cells where they needed none: the register
``u_return.u_merge.g_bank[3].value[53]`` met hold by +13.1 ps at FF and
+16.9 ps at SS on the global routes of the eco stage, against the top's
margin of 10 ps, and the repair put an ``HB2xp67`` of 92 ps at FF ahead of
it. The router's hold repair, by default, also keeps time in hand at ends
that already meet the margin. Repeated on the same database with
``-hold_missed_only``, which aims at the margin alone, it inserted 1,323
cells where it had inserted 3,695, and left the same worst slack (+10.0 ps).
On this record's working build the same option took the base bank's eco
repair from 402 cells to 53 and the final bank's from 446 to 122, with hold
at +5.0 and +5.2 ps in the flow against the margin of 5 ps. The worst ends
then sit at the margin itself, so the banks' margin went from 5 to 8 ps,
which keeps the final bank's sign-off hold above release 1.0's +5.6 ps.

The final bank's sign-off hold of +1.0 ps in clean runs 8 and 10 was a shift
link, ``u_miss_entries.miss_set[3]`` to ``miss_set[5]`` at FF, which the eco
stage's hold repair left at +1.1 ps against its margin of 5 ps (RSZ-0064,
"unable to repair all hold checks within margin"). A register pin that the
repair leaves under its margin now gets a delay cell of its own ahead of it
(``mend_hold`` in flow/eco.tcl); on the final bank of this record's working
build it took 2 cells, and the flow's hold ended at +6.0 ps. Under
``scan_en`` held at 1 the timer was seen to clock the gated registers as
with ``scan_en`` free (the same arrival at a line buffer's register, and
the same 29 shift buffers in a repair with ``scan_en`` free), so the shift
repair stays under ``scan_en`` at 1.

Runs
----

Clean run 8 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a fresh
clone at commit 80216c2) signed off both banks and the base top. Its final
top stopped at the global-route stage: the sixth delay buffer at the top
tree's head had been placed 150 um west of the tap, 11 um off the die
(GRT-0076). Its targets checks failed on every level because they traced the
scan chains through buffers and inverters only, and hold repair now uses
delay cells on the shift paths. Both were fixed (commit 1843182), with two
more changes that flow runs had shown before: the trunk and the branch of the
top at the normal width, and the top's eco hold repair on global-route
parasitics. Clean run 9, the same command at commit 1843182, was cut off
with its machine, with both banks signed off and both tops in their eco
stages; its build was lost with the machine, and only the hold classes of
its banks above were read from it before.

Clean run 10 is the same command again at commit 1843182, in a fresh clone
with an empty build folder. All four configurations said SIGNOFF PASS (28,
29, 29 and 30 checks passed) and every own check passed, with the figures
below:

=====================================  ==============  ==============  ==============  ==============
Clean run 10 (commit 1843182)          Bank            Final bank      Top             Final top
=====================================  ==============  ==============  ==============  ==============
Setup SS / hold, sign-off              +22.2 / +7.8    +31.8 / +1.0    +52.5 / +8.9    +11.8 / +3.6
Hold buffers (routed cells)            469 (23,811)    547 (25,835)    3,083 (29,900)  2,951 (29,617)
``clk`` insertion SS / FF, ps          235.9 / 165.1   248.5 / 173.2   415.6 / 294.3   436.5 / 309.0
=====================================  ==============  ==============  ==============  ==============

Its final revision gave away margin: the final bank's hold (+1.0 ps, the
shift link above), the final top's setup (+11.8 ps against 1.0's +17.4) and
hold (+3.6 ps against +5.6), and both tops kept about 3,000 hold buffers.
The causes above were read from its databases, and commit db9aed0 changed
the eco stage's hold repair and the margins. Clean run 11 is the same
command at commit db9aed0.

In clean run 11 both banks and the base top were built and signed off (see
Results), and the final top stopped at its global-route stage::

    bank clocks balanced: the banks' registers -7.8 ps (SS) and 7.3 ps (FF) off the top
      registers' mean, the farthest 14.6 ps at the worse corner, from 14.7; delay buffers 3
      on the register side, 0 on the bank side
    Error: tex_l1_global_route.tcl, 135 a bank's registers are 8.2 ps off the top registers'
      mean at the fast corner, 14.2 from the aim of -6.0, over 10.0

The banks' side and the final top's register tree slowed from FF to SS by
different ratios (the banks' registers 283.2 / 396.5 ps, 0.714; the top's
registers 275.0 / 403.8 ps, 0.681), so the two corners' offsets lay 15 ps
apart, and no move of the balance (a whole delay buffer, or a size of the
chain's buffers and of the pair buffers in SLVT, LVT or RVT) centered them
on the aim: a fourth delay buffer on the register side took the offsets to
-21.2 / -4.2 ps at the clock tree stage. The base top of the same run, with
the same delay chain of three buffers, had its register tree at 0.707 and
its banks within 3.7 ps of the mean at both corners; clean run 10's final
top, with four delay buffers, had them within 10.5 ps. The final revision's
top differs from the base's in the fill queue's load enable and in its
placement, so the balance of the two corners is not yet robust against a
new placement. The inputs of the top's flow that this depends on did not
change between clean runs 10 and 11 except through the banks' views, whose
hold arcs changed with the banks' new hold repair.

One trial on a copy of clean run 11's build spaced the top's delay buffers
60 um apart along the strip in place of 30, so that more of the register
side's delay is wire, which the corners scale as they scale the banks'
side. At the clock tree stage the register tree then slowed by 0.714, like
the banks, and the banks lay -6.1 / -0.2 ps off the mean with two delay
buffers (a third would have left the core). At the global-route stage the
repairs had taken the register tree to 408.1 / 283.5 ps (0.695), and the
stage stopped again with a bank +10.2 ps off at FF. The setting was not
kept; the item stood open in signoff/pending until clean run 12 (below).

After clean run 11, the balance itself was changed (commit fd2fbb2). It had
judged a chain of another length with the sizes that the shorter chain had
left, so a fourth delay buffer, which moved the banks by some 25 ps at SS
and 17 at FF, always looked worse than three buffers with the corners 15 ps
apart. It now tunes the sizes of the chain and of the pair buffers after
each step and judges the step by the tuned result, and restores the sizes
when it undoes the step. Both tops were run again with it from clean run
11's placements, in working builds (``make route-top-final THREADS=8`` and
``make route-top THREADS=7`` in copies of clean run 11's build, the flow's
inputs those of commit fd2fbb2):

========================================  =====================  =====================
Working build from clean run 11           Final top              Base top
========================================  =====================  =====================
Delay buffers on the register side        4                      3
Banks off the mean, clock tree stage      -8.5 / -0.1 ps         -10.4 / +0.6 ps
Banks off the mean, global routes         -13.2 / +0.2 ps        -13.0 / +1.7 ps
Banks off the mean, routed, SS            -6.6 to -3.1 ps        -6.4 to -5.4 ps
Banks off the mean, routed, FF            -6.2 to +0.9 ps        0.0 to +4.0 ps
``clk`` insertion SS / FF, routed         446.3 / 314.8 ps       411.5 / 288.4 ps
Hold buffers (routed cells)               1,777 (28,365)         1,391 (28,392)
SLVT share, routed                        11.0%                  9.0%
Setup / hold, flow                        +20.5 / +9.8 ps        +29.0 / +9.0 ps
========================================  =====================  =====================

The offsets at the clock tree stage and on the global routes are SS / FF,
the farthest bank at the worse corner; the global-route stage's aim is -6
ps with its bound of 10. The final top's layout was then checked by
``signoff run signoff/tex_l1_final.toml --only slack,ir -j 8`` with an
output folder of its own: slack passed 57 of 57 items, setup +23.6 ps at SS
(the fill bus from ``u_fill.bank_fill_data[201]`` to ``u_bank0/fill_data[201]``)
and hold +7.1 ps at FF (``u_bank1/texel_data[20]`` into
``u_return.u_merge.g_bank[1].value[20]``), and ir passed. That run is
partial (SIGNOFF PARTIAL, not signed off): its static drop rests on no
power analysis and is not comparable with a whole sign-off's, so it is not
given here. The base top's layout, checked the same way with
``--only slack``, passed with setup +34.0 ps at SS (``miss_ready`` to
``u_fill.owed[6]``) and hold +8.0 ps at FF (``u_bank3/texel_data[182]``
into ``u_return.u_merge.g_bank[3].value[182]``). Neither top of these builds is a release figure.

Clean run 12 is the same command again, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` from a fresh clone with an empty build folder, at
commit 761cbdf. Its flow's inputs are those of commit fd2fbb2; the commits
between change records and the four-state reset check's output folder only.
All four configurations said SIGNOFF PASS (28, 29, 29 and 30 checks passed),
and every own check of both revisions passed in the same run. It took 1 h 44
min on 15 cores. Both banks repeated clean run 11's layouts figure for
figure, and both tops the working builds above: the same delay chains (four
buffers in the final top, three in the base), the same offsets at the clock
tree stage and on the global routes, and the same routed figures, hold
buffers and sign-off slacks. Release 1.1 is cut from it.

Release runs
------------

Commit 97eb5ea brought clean run 12's rows of runs/signoff.csv, its
pictures and its figures into the records. At that commit, in clean run
12's folder and build, each configuration then ran ``signoff run
signoff/NAME.toml --release -j 8`` in a run of its own, one after the
other, between 15:03 and 16:28 UTC; each run's ``record`` check compared its
figures with clean run 12's rows and passed. The verdicts, with the worst
setup at SS and hold at FF in functional mode and the static drop from each
run's report (worst setup: the output port where it binds)::

    SIGNOFF PASS tex_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tex_bank_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tex_l1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tex_l1_final: 31 passed; not applicable: antenna, rebuilt, faults
    tex_bank output_setup/func/SS 0.019919 ns (at least 0), u_texel_select.texel_data[196]$_DFF_P_/QN to texel_data[196]
    tex_bank hold/func/FF 0.005369 ns (at least 0), fill_data[5] to u_miss_entries.g_entry[11].g_used.u_line.high_beat[5]$_DFF_P_/D
    tex_bank drop/VDD 0.39771 % (at most 0.5), 2.78 mV at u_wait_fifo.u_entries.u_macro (71.42, 20.16)
    tex_bank drop/VSS 0.35114 % (at most 0.5), 2.46 mV at u_wait_fifo.u_entries.u_macro (71.42, 20.16)
    tex_bank_final output_setup/func/SS 0.031709 ns (at least 0), u_texel_select.texel_data[77]$_DFF_P_/QN to texel_data[77]
    tex_bank_final hold/func/FF 0.007969 ns (at least 0), u_tags.pending_valid$_SDFF_PP0_/QN to u_tags.l1_set[0]$_DFFE_PP_/SI
    tex_l1 setup/func/SS 0.034022 ns (at least 0), miss_ready to u_fill.owed[6]$_DFF_P_/D
    tex_l1 hold/func/FF 0.008046 ns (at least 0), u_bank3/texel_data[182] to u_return.u_merge.g_bank[3].value[182]$_DFF_P_/D
    tex_l1 drop/VDD 1.9759 % (at most 2), 13.8 mV at u_bank3 (303.282, 156.87)
    tex_l1 drop/VSS 1.422 % (at most 2), 9.95 mV at clock_clk_level_1_1 (38.556, 1.08)
    tex_l1_final setup/func/SS 0.023584 ns (at least 0), u_fill.bank_fill_data[201]$_DFFE_PP_/QN to u_bank0/fill_data[201]
    tex_l1_final hold/func/FF 0.00711 ns (at least 0), u_bank1/texel_data[20] to u_return.u_merge.g_bank[1].value[20]$_DFF_P_/D
    tex_l1_final drop/VDD 1.8616 % (at most 2), 13 mV at u_bank3 (303.282, 156.87)
    tex_l1_final drop/VSS 1.504 % (at most 2), 10.5 mV at clock_clk_level_2_1 (40.986, 23.76)

The banks' worst setup (+19.9 and +31.7 ps) is an output port at SS,
``u_texel_select.texel_data[196]`` to ``texel_data[196]`` in the base and
``texel_data[77]`` in the final, against the texel port's budget; their
worst setup into registers at SS is +51.6 and +51.2 ps. ``make handoff``
and ``make handoff-final`` then wrote both revisions' views from the same
build at commit 97eb5ea. Commit 97eb5ea is release 1.1 (tag ``v1.1``).

Hold classes of clean run 12
----------------------------

``make hold-buffers-LEVEL`` (scripts/hold_buffer_report.tcl) was run on the
final database of each level of clean run 12, and groups each chain of hold
buffers by the start and end of the worst hold path through its head; every
group's worst corner is FF. The classes, with release 1.0's from clean run
7 for the base where the record above gives them:

================================  ===========  ===========  ============  ===========  ===========
Class                             Bank 1.0     Bank 1.1     Final bank    Top 1.1      Final top
================================  ===========  ===========  ============  ===========  ===========
memories' write pins              741          2            8             8            8
the bank's input pins (top)       --           --           --            0            0
bank-to-top buses (texel, miss)   --           --           --            561          897
input ports                       198          131          224           677          732
shift paths                       57           22           33            94           136
other                             19           0            0             51           4
total                             1,015        155          265           1,391        1,777
================================  ===========  ===========  ============  ===========  ===========

The top of release 1.0 had 1,342 buffers on the buses from the banks, 1,826
on its own input ports, 134 at its two memories and 228 on the shift paths,
read on the routed database before its eco stage (above). What stays, class
by class, and its cause, with the paths read at FF on the extracted wires of
clean run 12's final top (an ad hoc ``report_checks -path_delay min
-format full_clock_expanded`` in the router, the functional constraints, one
corner loaded):

- Memories' write pins: 2 to 8 buffers a level, where a memory's clock could
  not lead every register that writes it by the 50 ps that the memory asks;
  the lead is aimed at the mean of those registers.
- The bank's input pins: no buffer at either top.
- Bank-to-top buses: the texel bus into ``u_return.u_merge`` (521 of the
  base top's 561 and 815 of the final top's 897) and the miss fields into
  the miss queue. On the worst texel path, ``u_bank1/texel_data[20]`` into
  ``u_return.u_merge.g_bank[1].value[20]``, the bank pin's clock arrives
  at 139.1 ps (early), the bank's fast view adds 189.8 ps to its output,
  and the capture register's clock arrives at 337.9 ps (late), seven cells
  below the tap on the register side including the merge's clock gate. With
  8.0 ps of hold uncertainty, 11.0 ps of common path credited back (the
  trunk to the tap) and 2.0 ps of hold time, the data must arrive after
  336.9 ps, and it would come at about 329 ps without the ``HB1xp67`` of
  17.7 ps that the repair put ahead of it (slack +9.8 ps with it, against
  the top's margin of 10 ps in the flow). Each bit of the bus is a path of
  this kind. The final top has more of them because its banks lie up to 6.2 ps
  before the top registers' mean at FF, where the base's lie up to 4.0 ps
  after it.
- Input ports: mostly ``fill_data`` (488 and 504 at the tops; 42 and 94 in
  the banks) and the lookup fields into the bank. A port's budget counts
  from the reference register at the mean clock arrival, timed early, and
  the capture is timed late, with no common path to credit back. At the
  final top, ``fill_data[8]`` launches from the reference register
  ``u_miss.slot_tag[12]`` at 292.2 ps and is captured at
  ``u_fill.beat_data[8]`` at 337.1 ps, 44.9 ps later, of which the two
  derates of 5% on about 300 ps of tree make most; with 8.0 ps of
  uncertainty the path needs 53 ps, and takes two delay cells behind the
  port's buffer (slack +9.2 ps). In the banks, the registers that capture
  the ports lay 29 to 36 ps after the reference at FF in clean run 9
  (above).
- Shift paths: skew between neighbors of a chain that is stitched by
  location, as in release 1.0 (above).
- Other: in the base top, register-to-register paths inside the front
  pipeline, from ``u_front.u_request`` to its next stage (``request_tag``
  to ``f2_request_tag``, 18) and from ``u_front.u_address.offset`` to
  ``f6_offset`` (13) and ``u_front.u_cube`` to ``u_address.offset`` (12),
  where launch and capture sit under different branches of the register
  tree; in the final top, 4 on ``request_mask`` to ``f2_mask``. Their
  ports' paths (``ret_ready``, ``fill_beat``, ``fill_valid``) that the
  report groups with them are counted with the input ports above.

Results
-------

Release 1.0 is clean run 7 (runs/011), and release 1.1 is clean run 12. The
tables give, for each level and revision, release 1.0's figures as its
records (runs/006, runs/011, doc/integration.rst of release 1.0) and its own
reports give them, and clean run 12's as ``scripts/release_figures.py``
printed them from that run's build (the flow's clock report and summary of
each routed level, and the sign-off's report). Figures that release 1.0's
records do not hold are marked not recorded; the FF insertion of the base
bank and the top's clock power of release 1.0 were read from clean run 7's
reports when this record was begun. Power is on the workload at TT with the
memories' Liberty models, which are typical only, so every power figure is
an estimate. A top's power counts its four banks. The static drop of a top
is its own share, and the row with the bank adds the bank's drop to it.
Insertion and skew are the mean and the spread of the clock arrival at the
level's own registers on its extracted wires; a bank's is from its clock
pin.

Base bank (tex_bank)
~~~~~~~~~~~~~~~~~~~~

===============================  ===================  ================
Figure                           Release 1.0          Release 1.1
===============================  ===================  ================
``clk`` insertion SS / FF, ps    341.2 / 205.5        235.7 / 165.0
Skew SS / FF, ps                 27 / not recorded    27.2 / 33.8
Hold buffers                     1,015                155
Routed cells                     24,098               23,497
Utilization, routed              53.8%                53.4%
Clock power, mW (estimate)       not recorded         2.27
Total power, mW (estimate)       47.98                48.21
Static drop VDD / VSS, own       0.40% / 0.38%        0.40% / 0.35%
Setup SS / hold, sign-off, ps    +6.3 / +4.0          +19.9 / +5.4
===============================  ===================  ================

Final bank (tex_bank_final)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

===============================  ================  ================
Figure                           Release 1.0       Release 1.1
===============================  ================  ================
``clk`` insertion SS / FF, ps    not recorded      248.8 / 173.4
Skew SS / FF, ps                 not recorded      28.7 / 30.4
Hold buffers                     741               265
Routed cells                     25,674            25,553
Utilization, routed              56.0%             56.0%
Clock power, mW (estimate)       not recorded      2.36
Total power, mW (estimate)       45.59             45.86
Static drop VDD / VSS, own       0.40% / 0.38%     0.40% / 0.35%
Setup SS / hold, sign-off, ps    +17.7 / +5.6      +31.7 / +8.0
===============================  ================  ================

Base top (tex_l1)
~~~~~~~~~~~~~~~~~

======================================  =============================  =============================
Figure                                  Release 1.0                    Release 1.1
======================================  =============================  =============================
``clk`` insertion SS / FF, ps           569.5 / 359.0                  411.5 / 288.4
Skew SS / FF, ps                        not recorded                   39.1 / 38.8
Banks off the top mean SS / FF, ps      -1.2 to +4.7 / -8.1 to -6.2    -6.4 to -5.4 / 0.0 to +4.0
``ring_clk`` insertion SS / FF, ps      140.6 / 79.8                   120.1 / 72.9
Hold buffers                            3,552                          1,391
Routed cells                            29,486                         28,392
Utilization, routed                     not recorded                   18.2%
Clock power, mW (estimate)              3.57                           5.39
Total power, mW (estimate)              220.45                         222.61
Static drop VDD / VSS, own              1.97% / 1.38%                  1.98% / 1.42%
Static drop VDD / VSS, with the bank    2.37% / 1.76%                  2.38% / 1.77%
Setup SS / hold, sign-off, ps           +17.7 / +6.1                   +34.0 / +8.0
======================================  =============================  =============================

Final top (tex_l1_final)
~~~~~~~~~~~~~~~~~~~~~~~~

======================================  =============================  =============================
Figure                                  Release 1.0                    Release 1.1
======================================  =============================  =============================
``clk`` insertion SS / FF, ps           561.7 / 349.4                  446.3 / 314.8
Skew SS / FF, ps                        not recorded                   30.0 / 23.3
Banks off the top mean SS / FF, ps      -0.3 to +2.9 / -3.7 to +0.6    -6.6 to -3.1 / -6.2 to +0.9
``ring_clk`` insertion SS / FF, ps      135.9 / 77.2                   123.3 / 74.5
Hold buffers                            3,657                          1,777
Routed cells                            30,205                         28,365
Utilization, routed                     not recorded                   18.1%
Clock power, mW (estimate)              not recorded                   5.53
Total power, mW (estimate)              204.80                         207.10
Static drop VDD / VSS, own              1.85% / 1.43%                  1.86% / 1.50%
Static drop VDD / VSS, with the bank    2.25% / 1.81%                  2.26% / 1.85%
Setup SS / hold, sign-off, ps           +17.4 / +5.6                   +23.6 / +7.1
======================================  =============================  =============================

What the tables show:

- The mean ``clk`` insertion at the top's registers fell from 569.5 to
  411.5 ps at SS in the base (28% less) and from 561.7 to 446.3 ps in the
  final (21% less), against the target of at most 455 ps, and at FF from
  359.0 to 288.4 ps and from 349.4 to 314.8 ps. The banks' registers lie
  within 6.6 ps of that mean at both corners in both revisions, against the
  bound of 10 ps. Each bank's own tree fell from 341.2 to 235.7 ps at SS.
  The final top's tree is longer than the base's by a fourth delay buffer
  on the register side, which its banks' balance took.
- Hold buffers: the base bank's fell from 1,015 to 155 and the final
  bank's from 741 to 265 (targets 507 and 370), the base top's from 3,552
  to 1,391 and the final top's from 3,657 to 1,777 (targets 1,776 and
  1,828). The final top keeps the most margin to its target of the four by
  the fewest buffers, 51.
- Setup and hold at sign-off stayed above release 1.0's in all four
  configurations: base bank +19.9 / +5.4 ps (1.0: +6.3 / +4.0), final bank
  +31.7 / +8.0 ps (+17.7 / +5.6), base top +34.0 / +8.0 ps (+17.7 / +6.1),
  final top +23.6 / +7.1 ps (+17.4 / +5.6). The base bank's hold is an
  input port (``fill_data[5]`` into a line buffer's register at FF), which
  the flow times against one reference register for both corners and the
  sign-off against each corner's own.
- The top's clock power rose from 3.57 to 5.39 mW in the base (estimate):
  the register tree by levels has SLVT cells at every level and its upper
  nets at twice the width, where the stock tree had LVT buffers. The whole
  top's power rose by 1.0% in the base (220.45 to 222.61 mW) and by 1.1% in
  the final (204.80 to 207.10 mW), both estimates.
- The static drop stayed within its shares, but moved the wrong way in two
  rails: the base top's VDD from 1.97% to 1.98% of its 2.0% share, and the
  final top's VSS from 1.43% to 1.50%. The tops draw a little more current
  in their clock trees, on the same grid; the banks' VSS fell from 0.38% to
  0.35%.
