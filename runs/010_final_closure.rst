Closure of the final revision
=============================

Record 009 laid the final revision out on the base's frozen floorplan and
left both levels short of setup at SS: the bank by -44.7 ps in the flow,
the top by -58.6 ps on the fill bus into the banks. This record takes each
miss to its cause. Figures marked flow are the router's own timer on
extracted wires, the others the sign-off's. The working runs used eight
threads, as the clean runs do.

Fill inputs inside the bank
---------------------------

In the first final bank the arrival test (``fill_valid``, ``fill_entry``
against the head's entry, ``fill_beat`` and the present bits) drove the
512 beat multiplexers of ``line_data``, and the texel select then chose its
four words from that line through the 512-bit multiplexer and the word
select. From ``fill_entry`` to ``select_word`` the path ran about 700 ps
inside the bank::

    fill_entry[1] (in)                     524.9
    ... beat test, 512-way select buffers  847.3
    ... 512-bit and word multiplexers     1224.4   slack -34.4 (flow)

The bank's slow view then asked ``fill_entry`` 381 ps before its clock pin,
which the top's fill bus could not give (-58.6 ps).

The texel select now takes the arrival test last. It selects each word from
the line buffer's line and from the arriving beat with the head's offset,
which is registered, and the arrival bit of the word's half chooses between
the two at the register. ``line_data`` still feeds the data SRAMs' write
pins. The first version of the change chose the held line's word with a
multiplexer of its own, beside the data SRAMs' word: it synthesized to
23,090 cells, and global routing of the bank overflowed on 18% of the die.
The version kept shares the word select between the data SRAMs and the line
buffer, and adds a 4:1 word multiplexer on the beat and a 2:1 at the
register.

=========================================  ===============  ===============
Final bank                                 Record 009       This record
=========================================  ===============  ===============
Cells, synthesized                         21,837           21,559
Cells, detail placement (growth on base)   24,745 (+9.6%)   24,317 (+7.7%)
Utilization, detail placement              53.1%            53.3%
``fill_entry`` to ``select_word`` (flow)   -34.4 ps         +37.3 ps *
=========================================  ===============  ===============

``*`` on the first routed bank of the new patch, before the eco stage's
second swap pass below.

The final bench passes at both levels on the new patch (``make
final-bench``).

Hold at the bank's texel outputs
--------------------------------

The eco stage then stopped on hold: -5.4 ps at FF on ``texel_data`` output
ports. The flow times port budgets against one reference register for both
corners, the one nearest the mean at each, and at FF that register sat
10 ps after the mean. The sign-off times each corner alone against its own
mean register and passed the same layout at +5.6 ps of hold. A hold miss at
an output port is now reported by the eco stage and left to the sign-off;
a miss anywhere else still stops the flow::

    eco: hold under 0 at 215 output ports against the reference register of both corners, -5.5 ps at worst

The bank's minimum period
-------------------------

The final top's first sign-off of slack failed the banks' clock pins::

    fail min_period/func/SS: -0.002004 ns (at least 0), u_bank0/clk; 4 of 4 endpoints miss

The bank's slow view holds a minimum period of 911.0 ps (base 876.0 ps),
which the view writer takes from the bank's worst internal path in the
flow's timer, here a path from the wait FIFO's head slot to ``select_word``
at -2.0 ps. The eco stage's threshold-swap repair had stopped at the
output ports, which the flow reads about 30 ps worse than the sign-off,
after two swaps, and never reached the internal paths. It now runs once more
with the output ports left out for that pass only. In the final bank it
swapped 426 cells and left every internal path above its 30 ps margin; the
view's minimum period became 881.2 ps. The base bank's eco runs the same
pass.

The fill bus at the top
-----------------------

With the new bank the final top met setup after the clock tree and on the
global routes (+7.7 ps), and missed it on the extracted wires: -12.9 ps in
the flow and -7.3 ps in the sign-off, on ``u_bank0/fill_data[60]``. Three
BUFx3 SLVT drove 33 to 35 fF each, at 100 to 120 ps a stage. Threshold
swaps cannot mend that, so the top's eco stage now also sizes cells up on
paths that still miss after the swaps (``eco_size_up`` in
flow/tex_l1.tcl). The bank's eco stage sizes nothing, since its flow
figures at the output ports are pessimistic. The base top's eco ends above
its 10 ps margin after the swaps, so the sizing changes nothing there.

=========================================  ===============  ===============
Final top                                  Record 009       This record
=========================================  ===============  ===============
Setup SS, flow, after the eco              -58.6 ps         +19.5 ps
Hold, flow, after the eco                  +11.8 ps         +8.1 ps
Setup SS / hold, sign-off slack check      not run          +23.5 / +3.5 ps
Electrical, sign-off                       not run          passed
Cells, routed (hold buffers)               not recorded     30,303 (3,949)
SLVT share of cells, routed                8.6%             7.0%
=========================================  ===============  ===============

The own checks of the final on the working layout all passed: scan flush
of both levels with the cut chains failing, equivalence of both routed
netlists with the patched RTL, the targets (bank placed at 53.3% against
55%, SLVT 7.1% in the bank and 7.0% at the top against 28%, growth +7.7%
against the expected +8%), the top's port slacks, flat timing in every mode
at SS and FF (setup +17.5 ps in func at SS, hold +5.6 ps at FF), and the
grid check of both levels.

The top's static drop
---------------------

The whole sign-off of that final top on the working build passed every
check but one::

    FAIL  ir           1 of 2 items passed, 1175 s
            fail drop/VDD: 2.0037 % (at most 2), 14 mV at u_bank2 (217.638, 156.87)

The point is a bank's supply pin, and the drop there follows the banks'
current: the base top read 1.9679% with banks of 47.98 mW, the final
2.0037% with banks of 48.97 mW. The final bank's extra milliwatt is
combinational: 4.13 mW against 2.63 mW, most of it in the repair buffers
that carry the fill inputs to the line buffers, the beat multiplexers and
the texel select (2.59 mW in 2,054 buffers against 1.67 mW in 1,588 in the
base). The grid is frozen in the final revision, so the first attempt was a
power recovery in the final bank's eco stage within its 30 ps setup
margin. It resized 1,463 cells but saved only 0.06 mW in the workload
(48.91 mW), about 0.002% of the top's drop.

Settings
--------

Two settings differ between the revisions, both in the bank's eco stage
and both on for the final alone (flow/tex_bank.tcl, with ``REVISION=final``
set by the final's stage rules): the second swap pass with the output ports
left out, and the power recovery. In clean run 5 the second pass ran on
the base bank as well. It swapped cells there although the base bank's
internal paths met, which changed the bank's views, and the base top
rebuilt on them stopped at its clock balance bound on the global routes::

    Error: tex_l1_global_route.tcl, 130 a bank's registers are 6.4 ps off the top registers' mean at the slow corner, 12.4 from the aim of -6.0, over 10.0

The balance moves the banks in steps of a delay buffer, about 20 ps at SS,
and its size tuning did not bridge the last 4 ps. That bound stays, and the
base bank is now built exactly as in clean run 4. The other changes of this
record (the slew sizing, the hold report at output ports and the top's
sizing and second pass) run in both revisions; the base top's eco stage
ends above its margin after the first swap pass, so they change nothing
there.

Clean runs
----------

Clean run 5 (commit 5e70b80) was started with ``SIGNOFF_FLAGS="--record
--release"``, which the sign-off refuses (a release compares its figures
with a record written in a run of its own), and again with ``--record``.
It stopped as told above. Clean run 6 (commit 520365d) is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build
folder. The base's and the final's parts ran side by side after the base
bank and both grids, their sign-off runs one at a time.

The base bank and the base top were identical to clean run 4's, cell for
cell, and said SIGNOFF PASS again, with every own check passing. The final
bank said::

    SIGNOFF PASS tex_bank_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=21550 cell_area_um2=5122.8 power_mw=48.908
      setup_slack_ns=0.018298 hold_slack_ns=0.005585

Its own checks passed: scan flush with the cut chain failing, equivalence
with the patched RTL, the targets (placed at 53.3%, growth +7.7%, SLVT 5.8%
routed) and the grid check.

The final top did not reach the sign-off. Rebuilt on the recovered bank,
whose fill inputs now asked for their data earlier, it read -65.0 ps before
the eco stage and -7.6 ps after it, on the fill bus into ``u_bank0``, and
its final stage stopped at the clock balance bound::

    after the second screen: setup -7.6 ps, tns -20.8 ps, hold 9.3 ps
    Error: tex_l1_final.tcl, 6 a bank's registers are -11.6 ps off the top registers' mean at the slow corner, -11.6 from the aim of 0.0, over 10.0

The power recovery therefore cost the fill bus more than it saved in drop.
Two items of the final top stay open in signoff/pending: setup on the fill
bus into the farthest bank and the static drop on VDD. Each has had one
attempt. The next ones are at their causes: the fill fan-out registers and
their bus (registers nearer each bank, or the fan-out registers' clock
advanced further than its 35 ps), and the final bank's power in the repair
buffers of its fill inputs, which carry the beats to the texel select and
the beat multiplexers in every cycle whether or not the head waits on that
fill. The balance's steps of about 20 ps a delay buffer also leave its
10 ps bound to chance on a changed bank, and want finer sizes.

============================================  ===============  ===============
Clean run 6 (520365d)                         Base             Final
============================================  ===============  ===============
Bank, sign-off                                PASS (28)        PASS (29)
Bank setup SS / hold, sign-off                +6.3 / +4.0 ps   +18.3 / +5.6 ps
Bank power, workload                          47.98 mW         48.91 mW
Bank drop VDD / VSS                           0.40% / 0.38%    0.40% / 0.43%
Top, sign-off                                 PASS (29)        flow stopped
Top setup SS / hold, sign-off                 +17.7 / +6.1 ps  -7.6 ps (flow)
Top drop VDD / VSS                            1.97% / 1.38%    2.0037% / 1.36% *
============================================  ===============  ===============

``*`` whole sign-off of the working layout of commit 2940779.

Record 011 takes both items to their causes and closes the final top.
