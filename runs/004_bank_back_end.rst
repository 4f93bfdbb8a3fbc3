Bank back end
=============

The bank went through scan stitching, clock tree, global and detailed
routing, fill, extraction and GDS (``make route-bank gds-bank``), and its
views were written from the routed layout. The first layout had a whole
``signoff run``; the two that followed had partial runs. Figures are the
sign-off's unless the row says flow.

==============================  =================  ==================  =================
Figure                          Run 1              Run 2               Try 3
==============================  =================  ==================  =================
Change                          first layout       straps every 2.7    texel output
                                                   um, input buffers   registers 10 ps
                                                                       early
Cells (hold buffers)            24,066 (1,370)     25,361 (2,249)      26,013 (2,891)
Utilization, flow               53.6%              54.8%               55.5%
SLVT share                      5.7%               5.2%                4.7%
Setup, func SS (ps)             +11.8              -10.7               +7.4
Hold, func FF (ps)              +6.3               pass                +5.9
Clock skew / latency, SS (ps)   30.7 / 300         44 / 311 (flow)     28.9 / 341
Router violations               0                  0                   not run
IR drop VDD / VSS (0.5% max)    0.70% / 0.83%      pass                not run
DRC / LVS                       pass / pass        pass / pass         not run
Power, workload                 47.7 mW            not run             not run
==============================  =================  ==================  =================

Run 1's whole sign-off said SIGNOFF FAIL with 23 checks passed. Failed:
``gatesim``, ``structure``, ``ir``, ``electrical`` and ``record``::

    FAIL  structure    fail unread_input: ... test_mode
    FAIL  electrical   fail port_buffers: 17 ports meet logic with no buffer
    FAIL  gatesim      BENCH FAIL: ring cycle 2: ring_out kind 2 hop 0 register 170
                       ... with no access outstanding
    PASS  slack        54 of 54 items passed
    PASS  clocks       latency 300 ps, skew 30.7 ps, port skew 19.7 ps

Causes and fixes:

- ``structure``: the bank has no reset synchronizer, so ``test_mode`` is read
  by nothing. The port stays, to keep the partition's test interface, and
  the configuration allows it with that reason.
- ``electrical``: input ports fed several cells directly. Detailed placement
  now puts a buffer on each such input (run 2 passed 19 of 19).
- ``ir``: 0.70% and 0.83% against the bank's 0.5% share, worst at the wait
  FIFO's register file. Straps every 2.7 um instead of 5.4 passed in run 2.
- ``gatesim``: from a random start the top's ring pass-through register, which
  has no reset by design, put a word on ``ring_out`` before the node's reset
  had acted, and the bench judged it from ring cycle 2. The bench now judges
  ring words from cycle 4. A later ``--only gatesim`` run on try 3 passed
  every run from random starts on both netlists, and failed every run from
  all ones on the return path's assertion ``committed <= 6``: the assertion
  is armed while the reset tree's registers still hold ones, two edges
  before the reset reaches the units. Its enable must follow the pin's reset.
  That is open.
- Run 2's setup miss: the ``texel_data`` registers sit behind a clock gate,
  whose branch came out up to 40 ps after the registers' mean, and the
  100 ps output budget could not take it. Try 3 clocks those registers 10 ps
  early and passed setup and hold.

Equivalence of the routed netlist with the RTL passed (scan_en held 0, scan
outputs off both sides). The scan flush passed on the routed netlist: six
chains of 1,500, 1,500, 1,500, 1,500, 1,499 and 1,499 flops, chains 4 and 5
inverted, and failed as it must with chain 2 cut before flop 700.

Open: a whole sign-off of try 3, the margin of the 100 ps output budget
(about 10 ps either way with the tree), and the flow's own output slack,
which reads about 28 ps worse than the sign-off's on the same layout for a
reason not found.
