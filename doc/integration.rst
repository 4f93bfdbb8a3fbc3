Integration notes
=================

``tex_l1`` is delivered as a hard block in ASAP7, one for each shader core.
It holds four instances of the hardened bank partition ``tex_bank``, which
it reads as blocks with their own views. Its outline is 348.408 x 268.11 um
(doc/spec.rst, Sizes and margins). Signals are routed on M1 to M7, and M8
and M9 carry power only. Every signal pin lies on the south or the west
edge. Ports, fields and ordering rules are specified in doc/interface.rst,
and these notes add what the chip needs around them.

Pins
----

The south pins are on M3 at a pitch of 0.324 um, in one row of three
interfaces. The return interface is centered on the die, the request
interface lies west of it and the miss and fill interfaces east of it. The
west pins are on M4 at a pitch of 0.24 um, from 2.0 um above the south edge
upward. Within a group the ports follow each other in the order below, and
each bus runs from bit 0 upward, which is the bit order of the neighbor on
that interface. The coordinates of every pin are in the abstract
(``tex_l1.lef`` of the hand-off).

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Ports in order, west to east on the south edge, south to north on the west edge
   * - south
     - M3
     - 100
     - ``req_valid req_ready req_u req_v req_layer req_face req_mip req_desc req_mask req_tag``
   * - south
     - M3
     - 276
     - ``ret_valid ret_ready ret_texel ret_tag``
   * - south
     - M3
     - 318
     - ``miss_valid miss_ready miss_addr miss_id miss_desc fill_valid fill_id fill_beat fill_data
       fill_credit``
   * - west
     - M4
     - 238
     - ``clk rst_n ring_clk ring_rst_n scan_en test_mode scan_in scan_out ring_in_valid ring_in_kind
       ring_in_addr ring_in_data ring_out_valid ring_out_kind ring_out_addr ring_out_data``

The supply pins are ``VDD`` and ``VSS`` (Supplies below).

Clocks
------

==============  ========================  ==========================  ==========================
Clock pin       Period                    Base, SS / FF               Final, SS / FF
==============  ========================  ==========================  ==========================
``clk``         909 ps, 10 ns in test     411.5 / 288.4 ps            446.3 / 314.8 ps
``ring_clk``    5 ns, 10 ns in test       120.1 / 72.9 ps             123.3 / 74.5 ps
==============  ========================  ==========================  ==========================

The figures are the mean clock arrival at the top's own registers on the
extracted wires, from the flow's clock report of each routed top, with the
trees of release 1.1 (doc/spec.rst, Clocking), both from clean run 12
(commit 761cbdf, runs/012), which release 1.1 is cut from. Release 1.0's
insertion was 569.5 / 359.0 ps for ``clk`` in the base and 561.7 / 349.4 ps
in the final, and 140.6 / 79.8 ps and 135.9 / 77.2 ps for ``ring_clk``;
its views carry those figures.

The two clocks are asynchronous, and the chip must treat them so. Only the
ring node's handshake crosses between them inside the block (doc/spec.rst,
Register ring node).

Every port budget of constraints/tex_l1_func.sdc counts from the mean clock
arrival at the top's own registers of that clock, not from the clock pin.
The chip's trees must therefore reach ``clk`` and ``ring_clk`` early by the
insertion of the layout that is built in, at each corner and for its
revision (the figures above for release 1.1, those of release 1.0 for its
views), as the top does for its banks. The banks' registers are balanced onto the same
mean at SS and FF together, within 10 ps. In clean run 12 they lay between
6.4 and 5.4 ps before it at SS and between 0.0 and 4.0 ps after it at FF in
the base revision, and between 6.6 and 3.1 ps before it at SS and between
6.2 ps before and 0.9 ps after it at FF in the final.
The insertion moves with each layout,
and the flow's clock report of the routed top (``final_clock.rpt`` in the
top's build folder, written by ``make route-top``) gives it for the layout
that is handed over. The timing views carry it on each clock pin as the
clock tree's minimum and maximum path.

The budgets of functional mode are given in ps after that mean. The input
delay is the neighbor's arrival, and the output delay is the part of the
cycle left to the neighbor. Every minimum is 0.

=======================================  ============  =====  ======
Ports                                    Clock         In     Out
=======================================  ============  =====  ======
``req_*`` inputs, ``req_ready``          ``clk``       360    360
``ret_*`` outputs, ``ret_ready``         ``clk``       320    320
``miss_*`` outputs, ``miss_ready``       ``clk``       500    500
``fill_*`` inputs, ``fill_credit``       ``clk``       450    450
``ring_in_*``, ``ring_out_*``            ``ring_clk``  2000   2000
``scan_in``, ``scan_out`` 0 to 30        ``clk``       100    100
``scan_in[31]``, ``scan_out[31]``        ``ring_clk``  100    100
=======================================  ============  =====  ======

The budgets assume a ``BUFx2_ASAP7_75t_L`` driving each input and a load
of 10 fF on each output. The reset pins are described below.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. Each must be held for at least 10
``ring_clk`` cycles (50 ns), so that each domain sees the other's reset.
The reset pins are constrained from the edge at their clock pin, bounded to
909 ps, and have no hold check.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Alone, it
     - Release
   * - ``rst_n``
     - empties the cache and every queue, returns the lookup credit counts
       to their start values, toggles the epoch and starts the fill drain.
       The descriptor and border SRAMs keep their contents. ``req_ready``,
       ``ret_valid`` and ``miss_valid`` are low from the first ``clk`` edge
       after it falls. The fill port keeps running and returns a credit for
       each beat, and the ring node retries words for this node.
     - ``req_ready`` rises at edge 7, counting the first ``clk`` edge at
       which ``rst_n`` is sampled high as edge 1, so the first request is
       taken at edge 8. ``miss_valid`` stays low until the drain ends.
   * - ``ring_rst_n``
     - clears the ring node's own state and cancels its outstanding access,
       whose response is lost. Words keep passing, and those for this node
       leave as retries.
     - The first request that the node takes is the one sampled at the
       fourth ``ring_clk`` edge after ``ring_rst_n`` rises.
   * - both together (power-up)
     - Whenever both are asserted at the same time, however briefly. It also
       clears the fill queue, its credit return, the count of owed beats,
       the drain and the epoch (1 after the reset).
     - The L2's side of the miss and fill ports must be reset with it. A
       reset alone must begin at least 2 ``ring_clk`` cycles (10 ns) after
       the other has ended.

``test_mode`` bypasses both synchronizers. The behavior at each reset is
specified cycle by cycle in doc/interface.rst, Resets.

Obligations of the L2
---------------------

The miss and fill ports follow doc/interface.rst, Miss and fill. The L2
must keep the rules below, since the cache's state after a core reset
depends on them.

- Credits. The L2 holds 4 fill credits after a power-up reset and sends a
  beat only while it holds one. Each ``fill_credit`` pulse returns one.
  The cache returns a credit for every beat it receives, also while the
  core is in reset and for beats that it drops.
- Ids and epochs. ``miss_id`` is ``{epoch, bank, entry}``, and each beat
  carries the id of the miss that it answers on ``fill_id``. The epoch bit
  toggles whenever a core reset ends, and beats of the old epoch are
  dropped.
- Answers. Every miss taken at the port is answered exactly once with two
  beats, and no beat is sent that no miss asked for. Such a beat breaks the
  protocol and can end a drain early.
- Drain. After a core reset the cache sends no miss and drops every beat
  until the L2 has sent every beat that it owed. The L2 needs no signal of
  the core reset for this.
- Beat order and spacing. The two beats of a fill may come in either order
  in both revisions. In the base revision they may be spaced and
  interleaved with other fills' beats. In the final revision they must come
  on consecutive cycles with no other beat between them, so the L2 starts a
  fill only when it holds two credits. A final revision whose L2 breaks
  this rule can stop until the next core reset (doc/interface.rst, Miss and
  fill).

Register ring
-------------

The node sits on the register ring between the previous node's
``ring_out_*`` and the next node's ``ring_in_*``, and passes each word on
with one ``ring_clk`` cycle of latency. A request whose hop count is not
zero leaves with the count one less, and a request with a hop count of zero
is for this node. Word kinds and the register map are listed in
doc/interface.rst, Register ring.

A request for this node is passed on as a retry (kind 4 or 5, address and
data unchanged) while the node is in ring reset or its synchronizer has not
released, while the core is in reset or, after a core reset, its side of
the handshake is not idle, and while another access of the node or its
response is still outstanding. A retry tells the requester to send the
request again.

A ring reset can lose the response of an access that the node has taken.
The requester must therefore repeat every request that has had neither a
response nor a retry within 1,024 ``ring_clk`` cycles of being sent. Every
register access is safe to repeat, and a repeat that arrives while the
first access is outstanding is retried. After a ring reset, the node can
take a request while the core side still completes an access that the
reset cut. The new access, which may repeat the cut one, starts when that
one is done, and its response can come after the requester's time-out.

Scan and test modes
-------------------

The block has 32 scan chains on ``scan_in[31:0]`` and ``scan_out[31:0]``,
with one ``scan_en``. Chains 0 to 23 run through the banks (bank ``b``
owns chains ``6b`` to ``6b+5``), chains 24 to 30 hold the top's ``clk``
flops, and chain 31 holds the ``ring_clk`` flops. Each chain has at most
1,500 flops and inverts, since the scan flops have an inverted output only
(doc/spec.rst, Test). The order of each chain is written by the flow's scan
chain stage (``scan_chains.txt`` in each level's build folder).

=========  ===========  ===============  ===========================================
Mode       ``scan_en``  ``test_mode``    Clocks and resets
=========  ===========  ===============  ===========================================
func       0            0                ``clk`` 909 ps, ``ring_clk`` 5 ns
shift      1            1                both clocks 10 ns, both resets held high
capture    0            1                both clocks 10 ns, both resets held high
=========  ===========  ===============  ===========================================

In shift and capture every port has 2 ns on each side of the test clock,
and the ring ports and chain 31 count against ``ring_clk``. The clock gates
pass the clock while ``scan_en`` is high.

Supplies
--------

The supply pins are the M9 straps of ``VDD`` and ``VSS``, 1.6 um wide, each
rail at a pitch of 6.25 um over the whole block. Below them the top has M8
straps of the same size and pitch, M7 straps at 10.8 um, M6 straps at 5.4
um, M5 straps at 2.7 um over the strip of top logic, and rails on M1 and
M2. The banks' own supply pins are their M5 straps, joined to the top's M6
straps. The grid is built by flow/tex_l1_power.tcl from the settings in
flow/tex_l1.tcl.

The sign-off feeds the grid from a model of the GPU's bump array. Each rail
has bumps 50 um apart in both directions, with the ``VSS`` bumps between
the ``VDD`` bumps. Each bump is a 16 um pad over one M9 strap of its rail,
every eighth strap of that rail, modeled as five source points on that
strap under the pad. The first ``VDD`` bump is centered at (8.816, 25.0) um
and the first ``VSS`` bump at (31.216, 50.0) um. scripts/bump_sources.py
writes the points from the routed DEF into the ``[power]`` table of
signoff/tex_l1.toml. The chip's bumps must feed the block at least as
closely.

The static drop limit of 2.5% of each rail is divided between the levels,
0.5% inside a bank and 2.0% at the top, since their drops add. The figures
of each rail at each level and their sums are in the README's table of
targets, from the run it names.

Hand-off views
--------------

``make handoff`` writes the views of the base revision into
``build/handoff/base``, and ``make handoff-final`` those of the final
revision into ``build/handoff/final``. They read the routed databases of
each level and remake no stage of the flow. A missing input stops them, and
so does a GDS or netlist that is older than the routed database it comes
from, or a bank GDS that is newer than the top's GDS that merged it. A
folder whose hand-off stopped holds no ``MANIFEST.txt``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``tex_l1.gds``
     - the routed top with the banks' GDS merged in; the SRAMs have no layout
       and stay empty cells
   * - ``tex_bank.gds``
     - the routed bank, as merged into the top
   * - ``tex_l1.lef``
     - abstract of the top: signal and supply pins, and every layer from M1
       to M9 blocked over the whole outline
   * - ``tex_bank.lef``
     - abstract of the bank, which the top's flow reads
   * - ``tex_l1_slow.lib``, ``tex_l1_typical.lib``, ``tex_l1_fast.lib``
     - timing views of the top at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C), each written in a session with that corner alone
       and the banks' view of that corner
   * - ``tex_bank_slow.lib``, ``tex_bank_typical.lib``, ``tex_bank_fast.lib``
     - the bank's timing views, which the top's flow reads
   * - ``tex_l1.v``, ``tex_bank.v``
     - final netlists with scan, without tap and fill cells
   * - ``tex_l1.spef``, ``tex_bank.spef``
     - extracted wires of each level, one file for SS, TT and FF
   * - ``tex_l1_func.sdc``, ``tex_l1_shift.sdc``, ``tex_l1_capture.sdc``,
       and the same for ``tex_bank``
     - constraints of each mode, as in constraints/
   * - ``MANIFEST.txt``
     - each file with the command and the database that it came from, and
       its checksum

The timing views are written from the functional constraints without the
port driving cells, on extracted wires with the clock trees propagated.
Each input pin's capacitance includes its wire inside the block, taken from
the level's SPEF. ``scan_en`` and ``test_mode`` are held at 0 there, so the
views have no arcs for them. The views leave out the exceptions between
the two clocks, so the one port path that crosses them (``ring_rst_n``
into the core domain) appears as a synchronous check against ``clk``. The
chip takes the reset pins as asynchronous inputs, as the block's own
constraints do. The SRAMs have typical views only, and figures that rest on
them are estimates (doc/spec.rst, Memories).

The platform's extraction rules hold a single model, which names no
corner. The wires of each level are therefore extracted once, and the same
SPEF serves SS, TT and FF, whose views differ in their cells alone. With
rules that held a model for each corner, each would be extracted in a
session of its own with that model chosen by its index
(``define_process_corner -ext_model_index``). flow/handoff_spef.tcl stops
on rules with more than one model.

The constraints take their port budgets from the register nearest the mean
clock arrival through ``at_mean_arrival``, which they source from the
sign-off installation (``/opt/signoff/sdc.tcl``). A flow that reads them
needs that file, or a procedure of the same name that returns the clock and
its reference pin.

``make handoff`` and ``make handoff-final`` have been run on clean run 12's
build at commit 97eb5ea, release 1.1 (tag ``v1.1``, runs/012), after all
four configurations had said SIGNOFF PASS there and had passed ``signoff
run --release``, and each wrote every file of the table above into its
folder with its ``MANIFEST.txt``. Release 1.0's views were written the same
way from clean run 7's build at commit 00ff500 (tag ``v1.0``, runs/011).
``make handoff`` had been seen to stop on a top GDS older than the top's
routed database (clean run 6's build, commit 520365d).

Revisions
---------

Both revisions have the same ports, outline, pins, macro placement, power
grid and targets. The final revision changes the bank, and at the top only
the fill queue's fan-out registers, which load only with a forwarded beat so
that the fill bus inside the block holds still between beats (doc/spec.rst,
Fill bus at the top); what the L2 drives between beats is still free in both.
The bank's change adds a fill bypass, by which a pass at the head of a
bank's wait FIFO that waits on its own fill pops in the cycle of the fill's
second beat and takes its texels from the line as that beat completes it
(doc/spec.rst, Final revision: fill bypass). Seen from the chip, the
revisions differ in the spacing of a fill's beats and in the fill latency.

==========================================  ============================  ====================
Item                                        Base                          Final
==========================================  ============================  ====================
Beats of one fill at the pins               any spacing, interleaved      consecutive cycles
Fill latency, first beat to ``ret_valid``   9 edges                       7 edges
Hit latency                                 15 edges                      15 edges
==========================================  ============================  ====================

The base revision is built by the Makefile into ``build/tex_bank`` and
``build/tex_l1``, with ``make route-bank gds-bank views-bank`` and then
``make route-top gds-top``, or with ``make signoff``, which rebuilds both
levels from a clean checkout and runs their sign-off. ``make handoff`` then
writes its views. The final revision is built by the rules of
eco/final.mk, which the Makefile includes, from the base with the RTL
patch of the bank and the fill queue applied to a copy (doc/spec.rst, Revisions). It keeps the base
floorplan, pins, macro placement and grid, and its build folders are
``build/final/tex_bank`` and ``build/final/tex_l1``, with the same file
names inside. ``make handoff-final`` reads it from there.
