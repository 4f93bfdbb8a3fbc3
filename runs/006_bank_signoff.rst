Bank sign-off on the routed layout
==================================

The bank's layout was rebuilt from the committed flow (``make gds-bank
views-bank scan-flush-bank equivalence-final-bank``), which gave the layout
of record 004's try 3 again: 26,013 cells, 55.5%, clock insertion 341.2 ps
and skew 28.9 ps at SS, no router violation. The sign-off then ran every
check that does not need the bench (the bench was being changed for the
core-reset and border-write fixes of the same day) with its own ``--out``.

First run
---------

``signoff run signoff/tex_bank.toml --only size,equiv,rtl,structure,
crossings,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions`` passed 18 checks and
failed one::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 5 ports meet logic with no buffer or pad between:
          fill_entry[0], fill_entry[1], fill_entry[2], fill_entry[3], fill_valid
    PASS  slack        54 of 54 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: setup_slack_ns=0.007385 hold_slack_ns=0.005915

Detailed placement puts a buffer on every input, but setup repair after the
clock tree removed five of them again. The port buffers are now marked
fixed when they are inserted.

Second run: a lockstep path
---------------------------

With the buffers kept the layout changed, and setup at SS missed on the
lockstep loop::

    FAIL  slack  setup/func/SS: -0.020802 ns, adv_pop to
          g_data[1].u_data.u_macro/ce_in; 2 of 18777 endpoints miss

The path carries three hold buffers (``hold5846``, ``hold5358`` and
``hold4240``, 149 ps at SS) that hold repair had put there on the clock
tree's estimated wires. On the routed wires the worst hold path from
``adv_pop`` keeps 51.4 ps at FF, so they were no longer needed.

A new stage, ``eco``, works on the routed database before the final stage.
It extracts the routed wires, swaps thresholds on the paths that miss setup
(the swap keeps each cell's footprint), and then takes out hold buffers on
those paths one at a time, each only while its output keeps more than 30 ps
of hold slack. The nets that changed are routed again and hold must stay
positive. On the bank it swapped one cell and took out 27 of the 35 hold
buffers it found.

=========================  ===============  ===============  ===============
Figure                     Run 1            Run 2            After the eco
=========================  ===============  ===============  ===============
Change                     rebuilt try 3    port buffers     eco stage
                                            fixed
Cells (hold buffers)       26,013 (2,891)   25,967 (2,843)   25,940 (2,816)
Utilization, routed        55.5%            55.5%            55.5%
Setup, func SS (ps)        +7.4             -20.8            +6.7
Hold, func FF (ps)         +5.9             not read         +6.5
Electrical                 fail (5 ports)   pass             pass
Flow's own worst setup     -30.8            -30.1            -30.1
=========================  ===============  ===============  ===============

The flow's timer reads port paths about 30 ps worse than the sign-off on the
same layout, so its worst figure stays at -30 ps on outputs that the
sign-off passes. The flat timing script, given the sign-off's parasitics,
reproduces the sign-off's +7.4 ps on run 1. The gap lies in how the router's
timer applies the port budgets' reference register (about 33 ps on ports)
and in the flow's extraction (about 25 ps worse on one register-to-memory
path). Its cause inside the router was not found.

Whole run
---------

After the eco the bank's timing views were written again, with the routed
wires brought to the timer (``extract_parasitics -for_timing``), which the
views of record 004 lacked. The whole sign-off with ``--record``
(``build/signoff/tex_bank``) then passed::

    PASS  slack        54 of 54 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=20268 die_area_um2=15554 cell_area_um2=5094.4
      power_mw=48.045 period_ns=0.909 setup_slack_ns=0.006666
      hold_slack_ns=0.006502
    SIGNOFF PASS tex_bank: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

=================================  ==========================
Figure                             Whole run
=================================  ==========================
Cells placed                       25,940 (2,816 hold buffers)
Setup, func SS                     +6.7 ps
Hold, func FF                      +6.5 ps
Clock latency / skew / port skew   341.6 / 25.9 / 15.7 ps
Static IR drop                     0.40% (0.5% share)
Power, workload                    48.0 mW
DRC / router violations            0 / 0
Lines, branches covered            100% / 100%
Mutants caught                     30 of 30, 20 of 20
SLVT share of cells                4.9%
=================================  ==========================

The gate simulation passed from all ones as well, now that the return
path's assertion checks a step of its count rather than the count before
reset has acted. The run wrote runs/signoff.csv. The DRC deck ran on 36 of
the die's 168 windows, as the sign-off draws them. The margins are thin: 6.7
ps of setup and 6.5 ps of hold.
