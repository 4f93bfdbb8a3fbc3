Closure of the final top
========================

Record 010 left the final top open on two items, setup on the fill bus into
the farthest bank and the static drop on VDD at a bank's supply pin, and
clean run 6 had also stopped at the flow's clock balance bound. This record
takes each to its cause. Figures marked flow are the router's own timer on
extracted wires, the others the sign-off's. The working runs used eight
threads, as the clean runs do.

The fill bus's power
--------------------

The power report of the sign-off of the working layout of commit 2940779
(``power/instances.tsv``) was read by the net that each repeater drives,
following buffer chains to their last load:

==============================================  =========  ========
Repeaters and hold buffers, by their last load  Cells      mW
==============================================  =========  ========
``u_bank*/fill_data`` (timing and slew)         1,424      5.98
``u_fill.beat_data`` (hold buffers)             1,291      0.58
everything else                                 4,383      1.25
==============================================  =========  ========

The fill bus alone drew 6.0 mW of the top's own 21.4 mW. The sign-off's
activity file of that run showed why: the fill pins toggled in every cycle
(``fill_beat`` 0.54 toggles a cycle) while ``fill_valid`` was high in 15%
of the cycles. The bench's L2 drives random data between beats, which the
interface allows, and the fill queue's fan-out registers loaded the pin
register at every edge, so that data ran along the whole bus into all four
banks. The extra milliwatt of the final bank (record 010) was the same
toggling inside the bank, since the bank's sign-off takes its activity from
the top's bench through the four bank instances.

The cause is in the RTL. In the final revision the fan-out registers of the
entry, beat number and data load only with a forwarded beat, and in a core
reset (doc/spec.rst, Fill bus at the top). The top synthesizes to 21,238
cells against 20,967 before (+271). A unit bench checks that the bus holds
between beats and carries each forwarded beat (``tools/fill_bus_hold.sh``);
the base's fill queue fails it in 1,490 of 1,492 held cycles.

The final bank's power recovery, which had saved 0.06 mW and slowed the fill
inputs by 27 ps at the top (record 010), is taken out again: the final bank
is the one of commit 2940779, with the second swap pass only.

=========================================  ================  ================
Working layouts, sign-off                  2940779           09aa2f9
=========================================  ================  ================
Final bank power, workload                 48.97 mW          45.59 mW
Final top power with its four banks        224.24 mW         204.80 mW
Static drop VDD, top                       2.0037%           1.8507%
Static drop VSS, top                       1.3623%           1.4333%
Setup at SS, top (fill bus into u_bank0)   +23.5 ps          +17.4 ps
Hold, top                                  +3.5 ps           +5.6 ps
=========================================  ================  ================

The 09aa2f9 figures come from ``signoff run signoff/tex_l1_final.toml
--only slack,electrical,power,ir`` on the working build, whose sign-off of
the final bank (``--out build/signoff_fbank_whole``) passed 29 checks and
failed only ``record``, since runs/signoff.csv held clean run 6's recovered
bank.

The bank clock balance
----------------------

The final top's flow balances the banks' clock branch on the global routes
to 6 ps before the top registers' mean, and its final stage holds every bank
within 10 ps of the mean on the extracted wires. Two things left that to
chance. The balance's last step is a delay buffer of about 20 ps at SS, and
the flow's three tree sizes tuned it only coarsely: clean run 6's final top
ended its balance 8.3 ps from the aim. The final top's balance now also tries
BUFx2, BUFx3, BUFx5, BUFx6f and BUFx10 and ended 0.4 ps from the aim::

    bank clocks balanced: the banks' registers -2.3 ps (SS) and -4.9 ps (FF) off the top registers' mean, the farthest 0.4 ps at the worse corner, from 1.7; delay buffers 4 on the register side, 0 on the bank side

Even so the routed wires put the banks 8 to 10 ps later than the global
routes had, and the far pair 8 ps later than the near pair at SS, so the
final stage stopped again::

    Error: tex_l1_final.tcl, 6 a bank's registers are 10.5 ps off the top registers' mean at the slow corner, 10.5 from the aim of 0.0, over 10.0

The final top's eco stage now sizes the branch's middle buffer, the chains'
heads and the two pair buffers once more on the extracted wires, against the
mean itself, before its other repairs, and routes the changed nets with its
own (``eco_bank_clock_tune``, flow/tex_l1.tcl). The banks went from -0.2 to
9.5 ps at SS and -2.4 to 1.3 ps at FF to 0.4 to 2.6 ps at SS and -4.1 to
1.8 ps at FF. The base's top keeps its balance as it was closed.

The same run met a second fault in the eco stage: the slew repair read every
output pin of a bank as the driver of a net over the limit (a scan output of
u_bank3 drove a buffer at 308 ps against 304) and stopped. It now places the
halfway buffer from the driver's pin on that net, and a miss at a driver's
own pin is taken, with the net's loads, once no load misses. The base's
layouts have neither case, and their eco stages are unchanged.

The final top of the working build of commit 09aa2f9 then ended its flow
at +22.4 ps of setup and +8.9 ps of hold (flow), 30,205 cells with 3,657
hold buffers, SLVT 6.4%.

Clean run 7
-----------

Clean run 7 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh
clone with an empty build folder, started at commit 09aa2f9. The pending
rows of the final top were taken out at commit 98fdb51 while the run was
still building, since a pending row with nothing failing under it fails the
sign-off. The clone was brought to that commit after the base bank's
sign-off had started (the removed rows name only the final top) and before
any sign-off of the final revision; no file that the flow reads changed
between the two commits.

All four configurations said SIGNOFF PASS, and every own check of both
revisions passed (scan flush with the cut chains failing, equivalence of the
routed netlists, targets, port slacks, flat timing in every mode at SS and
FF, the final's grid check of both levels, the four-state reset check)::

    SIGNOFF PASS tex_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tex_l1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tex_bank_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tex_l1_final: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_hit_footprints_per_cycle=1 bench_hit_latency_cycles=15 synth_cells=21232 die_area_um2=93412
      core_area_um2=18603 cell_area_um2=5583.6 wire_length_um=5.3466e+05 power_mw=204.8 period_ns=0.909
      setup_slack_ns=0.017405 hold_slack_ns=0.005602 timed_endpoints=63034 exceptions=26
      excepted_endpoints=886 max_delays_ns=0.909

The base bank and the base top were identical to clean runs 4 and 6, and the
final bank and the final top to the working layouts of commit 09aa2f9 above,
DEF for DEF. The final top's draw of mutants caught 29 of 30; the survivor is
the data SRAM enable listed in the README.

============================================  ===============  ===============
Clean run 7                                   Base             Final
============================================  ===============  ===============
Bank, sign-off                                PASS (28)        PASS (29)
Bank setup SS / hold, sign-off                +6.3 / +4.0 ps   +17.7 / +5.6 ps
Bank power, workload                          47.98 mW         45.59 mW
Bank drop VDD / VSS                           0.40% / 0.38%    0.40% / 0.38%
Top, sign-off                                 PASS (29)        PASS (30)
Top setup SS / hold, sign-off                 +17.7 / +6.1 ps  +17.4 / +5.6 ps
Top power with its four banks                 220.45 mW        204.80 mW
Top drop VDD / VSS                            1.97% / 1.38%    1.85% / 1.43%
Flat timing, setup func SS / hold FF          +7.2 / +6.5 ps   +14.2 / +5.6 ps
Top cells routed (hold buffers)               29,486 (3,552)   30,205 (3,657)
SLVT, bank / top, routed                      4.8% / 4.1%      7.1% / 6.4%
============================================  ===============  ===============

``make handoff`` and ``make handoff-final`` then wrote both revisions' views
from this build at commit 00ff500, which holds this run's rows of
runs/signoff.csv.

Release runs
------------

At commit 00ff500, in clean run 7's folder and build, each configuration
then ran ``signoff run signoff/NAME.toml --release -j 8`` in a run of its
own, one after the other, between 22:32 and 00:14 UTC::

    SIGNOFF PASS tex_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tex_bank_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tex_l1: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tex_l1_final: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` check compared its figures with clean run 7's rows and
passed. Commit 00ff500 is release 1.0 (tag ``v1.0``).
