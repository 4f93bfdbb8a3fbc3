Top back end
============

The top was taken from its placement through clock trees, global and
detailed routing, the eco stage, fill, extraction and GDS (``make route-top
gds-top scan-flush-top equivalence-final-top``), on the RTL that carries the
core-reset and border-write fixes and against the bank of record 006.

Clock trees
-----------

The bank's own insertion, measured on its routed layout, is 331.5 ps at SS
and 200.9 ps at FF. The top's register tree alone is about 310 ps, so the
banks cannot be fed from inside it. A separate branch of five buffers runs
from the ``clk`` port to the four bank pins, ending in a balanced H, and a
chain of delay buffers at the head of the register tree holds the top's
registers back until their mean meets the banks' registers. The balance is
set at the clock tree and again on the global routes, and either stage fails
when a bank lies more than 20 ps off. The two 128x64 SRAMs hang at the
registers' mean as in the bank.

==============================================  ==============  ==============
Flow's clock report, extracted                  SS              FF
==============================================  ==============  ==============
Top registers (9,312): insertion / skew         517.7 / 25.6    305.9 / 18.5
Bank clock pins                                 191.9 to 193.9  127.9 to 129.7
Banks' registers against the top's mean         +5.8 to +7.7    +22.9 to +24.7
Skew over top and bank registers                35.9            not read
ring_clk (169 registers): insertion / skew      129.7 / 3.5     74.5 / 2.5
==============================================  ==============  ==============

Runs
----

The first routed run of the new netlist read -6.8 ps of setup at SS on the
fill bus from ``u_fill.bank_fill_data[208]`` to bank 0's pin, the farthest
tap, where it had +3.9 ps on the global routes. Detailed routing had taken
about 11 ps. The repair on the global routes now aims at 25 ps, and the
next run ended at +15.7 ps.

That run also followed two fixes of the bank's views (record 006). Written
without the routed wires at the timer, the views carried about 80 ps too
little clock-to-output, and the top had put 9,261 hold buffers on the paths
from the banks' ``texel_data`` to the return crossbar. With the wires at
the timer, and each input's wire inside the bank in its pin capacitance
(16.5 fF on ``fill_data[203]`` against 1.1 fF before), the count fell to
4,055.

===========================  ============  ============  ============
Figure                       Views fixed   Margin 25     Unit
===========================  ============  ============  ============
Cells (hold buffers)         29,293        29,574        (4,014 / 4,055)
Setup, SS, flow              -6.8          +15.7         ps
Hold, FF, flow               +6.0          +5.3          ps
Global route overflow        0             0
Router violations            0             0
Utilization (cells over      18.2%         18.4%
core less macros)
SLVT share of cells          4.9%          4.2%
===========================  ============  ============  ============

The scan flush passes through all 32 chains of the final netlists (the
top's seven core chains of 1,329 and 1,330 flops, the ring chain of 167 and
the banks' 24) and fails as it must with chain 26 cut before flop 700. The
routed netlist is proved equal to the RTL with both clocks named.

The eco stage found nothing to do on the top, since no path missed setup in
the flow's view, and it still routes again, which costs about four minutes.

First whole sign-off
--------------------

``signoff run signoff/tex_l1.toml`` on that layout (commit b3bef68, the
configuration of 883f96f) said SIGNOFF FAIL with 22 checks passed::

    FAIL  structure    fail unread_input: 14 unread inputs not listed:
                       req_u[0] ... req_v[6]
    FAIL  crossings    fail unlisted/func: u_ring.ring_out_data[53] (ring_clk)
                       to scan_out[31] (clk)
                       fail unlisted/capture: 207 crossings with no entry
                       fail reset/rst_n: rst_n reaches
                       u_front.u_request.u_descriptors.u_macro.ce_in, which is
                       no flip-flop, ... and 97 more
    FAIL  electrical   fail slew/func/SS: load_slew9727/A 0.3241 ns (at most
                       0.32), u_bank2/scan_out[2] 0.324 ns
                       fail port_buffers: ret_valid, scan_in[31]
    FAIL  slack        fail hold/capture/SS: -0.032229 ns, scan_in[31] to
                       u_ring.node_active$_DFF_P_/SI
    FAIL  ir           fail drop/VDD: 3.4064 % (at most 2), 23.8 mV
                       fail drop/VSS: 5.0187 % (at most 2), 35.1 mV
    FAIL  exceptions   fail reasons: set_false_path at
                       constraints/tex_l1_func.sdc:102
    FAIL  levels       fail tex_bank: no run of its own has judged this GDS
    PASS  drc          3 of 3 items passed (189 of 945 windows)
    PASS  lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants,
          clocks, sdc, constrained, power (27.8 mW), goals
    figures: setup_slack_ns=0.018769 hold_slack_ns=-0.032229

Causes and what followed:

- ``structure``: bits 6 to 0 of each coordinate select no texel and are
  read by the filter, not the cache. They are listed under [[allow]].
- ``crossings``: the port gating took the reset synchronizer's output
  directly, so the pin's asynchronous assertion reached memory enables and
  clock gates behind the ports. The gate is now a register (RTL change
  deacdc2, the last before the freeze). The capture mode has the
  handshake's entries of functional mode, and scan_out[31], on chain 31 of
  the ring clock, is timed against ring_clk.
- ``slack``: the flow's constraints timed scan_in[31] against clk, so hold
  repair never saw its path into the ring clock's first scan flop. It is
  timed against ring_clk in every mode since 8cdb69f.
- ``electrical``: repair_design now keeps 5% of each slew limit in hand, and
  every port is looked at again after repair and buffered where it meets
  logic.
- ``ir``: the drop lies in the strip (16 to 35 mV over it against under
  2 mV over the banks), whose rails met M5 straps every 5.4 um. The grid
  now has M5 straps every 2.7 um in the strip, as in the bank, and M7, M8
  and M9 at 10.8, 12.5 and 12.5 um (commit 4817304).
- ``levels``: the bank's whole run had passed (record 006), but its report
  folder was emptied by a second run started by mistake before the top's
  levels check read it. The bank's run is repeated.
- ``record``: runs/signoff.csv has no row for the top, which is written once
  a whole run passes.
- ``exceptions``: the comment between two exceptions can be taken as the
  reason of the first, which leaves the last without one. The test-mode
  constraints, which repeat the functional ones' clock exceptions, got a
  blank line between exceptions, and the second run passes the check with
  the functional constraints unchanged. The report named a line of the
  functional file, so which copy lacked its reason was not determined.

Second run
----------

The top was rebuilt with the last RTL change (deacdc2), the fixes above and
the denser grid (commit 4817304). Its flow figures: setup +1.3 ps at SS and
hold +5.5 ps at FF in the flow's view, 29,463 cells with 3,501 hold buffers,
no router violation. The scan flush passes through all 32 chains and fails
on the cut one, and the equivalence checker proves the routed netlist equal
to the RTL.

The sign-off ran with every check but ``levels``, ``record`` and the
project checks that need none (``--out build/signoff_top2``), while the
bank's whole run was repeated. A ``--only levels`` run after it passed.

=========================  ==================  ==================
Check                      Run 1 (b3bef68)     Run 2 (4817304)
=========================  ==================  ==================
structure                  fail (14 inputs)    pass
crossings                  fail                pass
electrical                 fail                pass
slack                      fail (-32.2 ps)     pass
ir, VDD / VSS              3.41% / 5.02%       1.50% / 2.22%
exceptions                 fail (1 reason)     pass
levels                     fail (no report)    pass
=========================  ==================  ==================

The run ended::

    OPEN  ir           fail drop/VSS: 2.216 % (at most 2), 15.5 mV at
                       u_return.u_border.u_sram.u_macro (51.08, 11.952)
    FAIL  exceptions   fail pending/*: nothing fails under the pending row
                       tex_l1:exceptions: remove the row
    PASS  drc          3 of 3 items passed (189 of 945 windows)
    figures: synth_cells=21245 die_area_um2=93412 power_mw=27.581
      setup_slack_ns=0.01337 hold_slack_ns=0.005544
    SIGNOFF FAIL tex_l1 (not signed off): 26 passed; failed: exceptions;
      open: ir

The exceptions check itself passed. Its only failure was the pending row
that the fix had made stale, and the row is removed.

The VSS drop is worst at the border SRAM in the strip's south-west corner
(15.5 mV at 51.1 x 12.0 um). The VSS bumps' first row lies at 50 um, so that
corner is fed from furthest away, and the next step is the strip's own
straps there (M6 is still at 10.8 um).

Flat timing on this layout (``make flat-timing``) passes setup in every mode
at SS and FF (worst +0.3 ps, func SS) and hold at SS. At FF it fails hold on
193 output ports by up to 12.2 ps: the flat run takes the port budgets from
the mean over every register, the banks' included, and the banks' registers
lie 23 to 28 ps after the top's at FF, where the top's tree is balanced to
them at SS only. Hold across the bank boundary keeps at least 18.9 ps.
