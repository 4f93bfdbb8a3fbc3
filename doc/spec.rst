Sturgeon-TC texture cache L1
============================

Sturgeon-TC is the L1 texture cache of one GPU shader core. It takes one
bilinear footprint request per cycle from the address unit, reads the texture
descriptor, forms the four texel coordinates under the texture's wrap mode,
moves texels that cross a cube seam onto the neighbor face, hashes each
texel's 64-byte block to one of four banks, and returns the four texels in
request order. It holds 64 KB in four identical bank partitions of 16 KB,
each 4-way with 64 sets of 64-byte lines. Misses go to the L2 on a
valid/ready port and fills return as two 256-bit beats under credit. The
banks advance in lockstep, so hits stay in order behind misses. A register
ring at 200 MHz, asynchronous to the core, writes descriptors, border colors
and the control register.

The design is built in ASAP7 for 1.1 GHz at the slow corner (SS, 0.63 V,
100 C, period 909 ps). It has two levels: the top ``tex_l1`` and the
hardened bank partition ``tex_bank``, placed four times. Ports, fields and
ordering rules are specified in doc/interface.rst.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Unit
     - Level
     - Function
   * - ``tex_front``
     - top
     - Request register, descriptor read, texel coordinates, wrap modes,
       cube seam remap, block address, bank and set hash, pass split, skid
       queue and dispatch with lookup credits.
   * - ``tex_bank``
     - bank
     - Lookup queue, tag pipeline with allocation forwarding, miss entries
       with line buffers, wait FIFO with its flop output queue, line write
       at the head, lockstep pop and texel select.
   * - ``tex_return``
     - top
     - Pass queue, pop control, border colors, return crossbar, footprint
       collection and the return queue at the pins.
   * - ``tex_miss_arbiter``
     - top
     - Round-robin over the banks' miss requests, address rebuild, output
       register with a two-entry skid buffer beside the miss pins.
   * - ``tex_fill_queue``
     - top
     - Fill input registers, epoch check, 4-beat queue, fan-out to the banks
       and fill credits.
   * - ``tex_config``
     - top
     - Core side of register access: descriptor port, border SRAM, control
       register.
   * - ``tex_ring_node``
     - top
     - Ring pass-through, retries, and the four-phase handshake into the
       core domain.
   * - ``tex_reset_tree``
     - top
     - Core reset synchronizer and the registered tree to the banks and the
       top's units.

Front end
~~~~~~~~~

The front end accepts a request when ``req_valid`` and ``req_ready`` are
both high. The same edge loads the request register and starts the
descriptor SRAM read at ``req_desc``, so the descriptor is ready in F2. The
stages F1 to F6 never stall. ``req_ready`` is registered and counts every
footprint from acceptance until its last pass is dispatched, so a request is
accepted only when the skid queue behind F6 has room for it. The queue holds
seven footprints, the least that gives one footprint per cycle with a
registered ready: six in F1 to F6 and the next one.

F2 clamps the mip level and computes ``x0 = u[24:8] - !u[7]`` and
``x0 + 1 = u[24:8] + u[7]`` (the same for y), which is ``floor(u - 0.5)`` in
18 bits. The fraction bits below one half (``req_u[6:0]``, ``req_v[6:0]``)
select no texel, so the cache does not read them. They stay in the
request for the filter, which keeps its own copy for the weights.

F3 applies the wrap mode to the two x and two y coordinates and marks border
texels. For cube kinds it limits each coordinate to ``-1 .. N`` and flags
the edges crossed. In parallel F3 and F4 form the footprint's common address
terms (level offset, slice, base). F4 applies the seam table and the corner
clamp slot by slot. F5 forms each slot's block position, tile offset and
Morton index and ORs the 36-bit block address. F6 hashes the address to
bank, set and tag and numbers each slot's pass: the count of distinct
earlier blocks in the same bank.

Dispatch takes the oldest footprint (straight from F6 when the skid queue is
empty) and issues one pass per cycle to all four banks at once. Each bank has
its own X1 register set beside it, and a bank with no block in the pass gets
``lookup_block`` low with set, tag, mask and offsets at zero. A pass leaves
only when every bank's credit count is non-zero and fewer than 64 passes are
dispatched and not yet popped. The same edge pushes the pass's return
information (tag, last-pass flag, border slots, border index, texel size)
into the return path's pass queue.

A descriptor access from the ring is seen at one edge, holds ``req_ready``
low for the next cycle, and is done at the following edge, when the SRAM
reads nothing for the front end. An invalidate sets a pending flag that the
next dispatched pass carries to every bank as ``lookup_inval``.


Bank
~~~~

Every pass that arrives at a bank enters its lookup queue, four passes deep,
unless the queue is empty and the tag pipeline takes the pass in the same
cycle. Then the pins drive the tag SRAM address directly. Otherwise the
queue's head drives it. ``lookup_credit`` pulses once for each pass that
leaves the queue for the tag pipeline, so the top's credit count never lets a
pass arrive without room. Passes without a block take the same path and make
an empty FIFO entry.

L1 compares the four ways' tags with the pass's tag as the tag SRAMs deliver
them, and keeps only four match bits. L2 gates them with the valid bits (all
taken as invalid for a pass that carries ``lookup_inval``), finds the hit way
or the victim (the lowest invalid way, else the tree pseudo-LRU's choice) and
stalls when a miss finds no free miss entry. When L2 advances it updates the
pseudo-LRU, sets the victim's valid bit (or clears every valid bit for an
invalidate pass, before its own allocation), allocates the miss entry, queues
the miss request and forms the FIFO entry.

A miss writes its new tag in the next cycle through a pending-write register.
In that cycle no pass with a block takes the tag port. Every pass in L1 or L2
corrects its match bits from the pending register in every cycle, and a pass
held in L1 keeps its corrected bits in a register, because the SRAM output
changes when the port writes. The match bits of every pass in flight
therefore equal a compare with the tag SRAM contents including the write not
yet done. Valid bits are flops updated at the L2 advance, so a second miss to
the same set sees the first allocation's valid bit and pseudo-LRU move before
it chooses, and two misses never pick one victim. A lookup that finds its
block allocated by an earlier miss is a hit and waits behind that miss in the
FIFO.

A miss entry holds a valid bit, a bit for each beat and a 512-bit line
buffer, written in two halves, each behind its own clock gate. Set and way
travel in the FIFO entry. A beat is taken only if its entry is valid and
still waits for that beat. Miss requests wait in a queue of
``MISS_ENTRIES - 1`` behind the ``miss_`` output register, oldest first, so a
request is never lost.

The wait FIFO entry holds the block flag, the allocation flag, the miss entry
index, set, way, texel size, mask and the four offsets (44 of its 64 bits).
The register file holds the entries beyond the three flop slots of the
output queue. An entry becomes readable from the register file only in the
cycle after its write, and a read is issued only when the slots and the read
in flight leave room for its data. An entry goes straight into the slots
only when the register file is empty and no read is in flight. None of these
decisions depends on ``adv_pop``, which arrives late and only selects between
next-state values computed ahead.

The head is ready unless it allocated a line that has not been written. When
the head's miss entry has both beats, the bank writes the line into the four
data SRAMs at the head's set and way in one cycle and frees the entry, and
``adv_ready`` rises at the next edge. A pop and a line write never share the
data SRAMs' port, since ``adv_ready`` is low while the head's line is
unwritten. The bank trusts ``adv_pop``: the top's four-way AND never pops a
bank that is not ready.

At a pop with a block, the data SRAMs are read at the head's set and way. D
selects the 64-bit word that holds each slot's texel, and S aligns the texel,
clears the bits above its size and the slots outside the mask, and loads
``texel_data`` on a gated clock.

Return path
~~~~~~~~~~~

The pass queue holds each dispatched pass's return information until its
pop. It has 64 entries. The front end dispatches only while fewer than 64
passes are dispatched and not yet popped, and a pop needs the queue's head,
so the queue never overflows or pops ahead of its push.

A pop happens in a cycle in which every bank's ``adv_ready`` is high, the
pass queue has a head, the return queue has a free place, and the border SRAM
is not taken by a register access. The return queue has six places: the
``ret_`` register at the pins and five behind it. A place is reserved at each
pop from registered state only, so ``ret_ready`` never enters the pop term
and a stopped return port loses nothing. Five passes are in flight between a
pop and the queue, so six places sustain one pop per cycle.

At the pop the border SRAM is read at the pass's border index when the pass
has a border slot. The four banks' ``texel_data`` buses are registered beside
the return crossbar (R1) in the third cycle after the pop. R2 ORs them, puts
the masked border color into the border slots and ORs the result with the
earlier passes of the same footprint. A footprint's last pass writes the
collected texels and the tag into the return queue.

Miss and fill paths
~~~~~~~~~~~~~~~~~~~

Each bank's registered miss request is taken into a slot register of its own
beside the miss pins, and the bank's ``miss_ready`` is that slot's empty flag,
straight from a flop. A round-robin arbiter over the four slots rebuilds the
block address from tag, set and bank, adds the epoch to form ``miss_id`` and
loads an output register with a spare entry behind it, so the pin
``miss_ready`` reaches only local flops. A bank can send a miss every second
cycle, which is above what the fill port sustains: two beats a miss, one beat
a cycle, for all banks together.

Fill beats are registered at the pins. A beat is dropped while the core is
in reset, while the cache drains after a core reset, or when its epoch is not
the current one. Every other beat is registered once more and sent on the
shared fill bus with a valid for its bank. The banks never stall a fill, so a
beat always leaves the pin register in the next cycle. ``fill_credit``
pulses as it leaves, whether it is sent on or dropped. The L2 holds 4 credits,
so no more than 4 beats are ever unaccounted for, and the cache needs only
the pin register and the fan-out register to hold them.

The pin register's valid, the credit register, a count of owed beats, the
drain flag and the epoch are reset only by a power-up reset (the core reset
with the ring reset synchronized into the core domain), so a core reset
alone neither loses a credit nor forgets a miss that the L2 still has to
answer. The owed count adds two for each miss taken at the port and
subtracts one for each beat in the pin register. It is 7 bits wide, since
the 52 miss entries bound it to 104. The drain flag is set while the core
is in reset and clears once the owed count is zero. While it is set the
port's ``miss_valid`` is held low and every beat is dropped, so beats for
misses sent before any number of core resets can never reach an entry
allocated after them. The epoch toggles each time the core reset's
synchronizer releases and stays as a second check.

Register ring node
~~~~~~~~~~~~~~~~~~

The ring node's pass-through register has no reset, so words keep moving in
every state. A request with a hop count other than zero leaves with the count
less one. A request with a hop count of zero is taken when the node is out of
reset, the core is out of reset and its side of the handshake is idle, and no
other access or response is pending. Otherwise it leaves as a retry.

A taken access is held in ring-domain registers and crosses by a four-phase
handshake. The ring side raises its request, which is synchronized into the
core domain. The core side copies the access fields into its own registers,
asks ``tex_config`` to perform the access, holds the read data and raises its
acknowledge, which is synchronized back. The ring side then copies the read
data, drops its request and queues the response for the next empty slot. The
core side drops its acknowledge when it sees the request low. Only the
request and the acknowledge pass through synchronizers. The fields are held
stable by the handshake and loaded on the synchronized request or
acknowledge.

After a core reset the core side performs nothing until it has seen the
request low. While the ring side sees the core in reset, it drops its
request and answers the access with a retry. A request still high when the
core leaves reset, which only a reset shorter than the required 10
``ring_clk`` cycles allows, is acknowledged without an access and answered
with a retry. The node's reset synchronizer output is registered once more
before use, so the node takes requests again from the third edge after
``ring_rst_n`` rises.

Register access
~~~~~~~~~~~~~~~

``tex_config`` routes an access by its register address. A descriptor
access goes to the front end, which holds ``req_ready`` low for a cycle and
uses the descriptor SRAM then. A border read holds the pop for one cycle and
uses the border SRAM. A border write first holds ``req_ready`` low and waits
until no accepted footprint is left before its last pop, which an 8-bit
count of footprints taken at the port less footprints whose last pass has
popped shows. The write then holds the pop for one cycle like a read, and
``req_ready`` is released with the acknowledgment. Every footprint accepted
before the write has then read the old colors, and none accepted after it
can read them. A control write with bit 0 set pulses the invalidate
request. Other addresses complete at once, and reads of them return 0.

Reset tree
~~~~~~~~~~

``rst_n`` asserts the synchronizer's output at once and releases it at the
second ``clk`` edge after it rises. A root register and a leaf register for
each bank and each top unit follow, so every unit leaves reset at the fourth
edge after ``rst_n`` rises. Because the leaves assert two edges after the pin
falls, ``req_ready``, ``ret_valid`` and ``miss_valid`` are also gated by a
register that follows the synchronizer's output and falls one edge after
the pin, and so are the matching inputs. The fill queue drops beats while
that register is low and returns their credits. The register keeps the
pin's asynchronous assertion inside the synchronizer, away from the
memories' enables and the clock gates behind the ports.

Pipeline and hit latency
------------------------

A request is accepted at edge 0. Without a conflict or a miss, and with
``ret_ready`` high, its texels appear at the return port after edge 15.

=====  =====  ===========  =====================================================
Cycle  Stage  Level        Work
=====  =====  ===========  =====================================================
1      F1     top          request register, descriptor SRAM read
2      F2     top          mip dimensions, ``floor(u - 0.5)`` and ``+1`` on both axes
3      F3     top          wrap mode on four texel coordinates, border texels marked
4      F4     top          cube seam remap, corner clamp
5      F5     top          block position, in-block offset, block address
6      F6     top          bank and set hash, merge of texels in one block, pass split
7      X1     top          pass dispatch register beside each bank, tag SRAM address
8      L1     bank         tag SRAM read
9      L2     bank         compare, victim choice, allocation forwarding, FIFO entry
10     Q      bank         wait FIFO write, or straight into the head
11     A      bank, top    registered head-ready, four-way AND, pop to every bank
12     D      bank         data SRAM read at the head's set and way
13     S      bank         texel select, ``texel_data`` registers
14     R1     top          texel buses registered beside the return crossbar
15     R2     top          crossbar, border colors, return registers at the pins
=====  =====  ===========  =====================================================

The latency limit is 16, and the aim is 14, by removing a stage where
timing allows and never adding one without taking another out. R1 is the
candidate, since the banks' ``texel_data`` leave registers 100 ps after the
clock and R2's merge is a few gates deep. Removing it also shortens the
return queue's count of passes in flight. It has not been tried, so whether
the wire from the farthest bank to the crossbar at the die's center and the
merge fit one cycle is not known. The bench measures
the figure in its workload run
(``FIGURE hit_latency_cycles``), together with the throughput on
conflict-free hits (``FIGURE hit_footprints_per_cycle``, one footprint per
cycle).

Memories
--------

Every memory stands behind one wrapper module per kind. The project's own
behavioral models in models/ stand in for the macros in simulation. Their
Liberty views are typical only, so timing derates them by 10%, and figures
that rest on them are estimates.

=================  =====================  =====  =====  ==========================
Use                Macro                  Count  Level  Wrapper
=================  =====================  =====  =====  ==========================
Descriptors        ``fakeram7_128x64``    1      top    ``tex_sram_128x64``
Border colors      ``fakeram7_128x64``    1      top    ``tex_sram_128x64``
Tags               ``fakeram7_64x28``     16     bank   ``tex_sram_64x28``
Texel data         ``fakeram_256x128``    16     bank   ``tex_sram_256x128``
Wait FIFO          ``fakeregfile_64x64``  4      bank   ``tex_regfile_64x64``
=================  =====================  =====  =====  ==========================

That is 38 macros. A read takes the address at a rising edge and gives the
word about 220 ps later (240 ps with the derate). A read at the edge that
writes the same word returns the old word. The design never relies on a
read output holding its value in a later cycle.

Clocks and resets
-----------------

=============  ========  ===================================================
Clock          Period    Domain
=============  ========  ===================================================
``clk``        909 ps    everything except the ring node's ring side
``ring_clk``   5 ns      the ring node's pass-through and handshake side
=============  ========  ===================================================

In shift and capture modes both clocks run at 10 ns, and the tester holds
``rst_n`` and ``ring_rst_n`` released, so those modes time no reset path.
The reset paths are timed in functional mode. The clocks are asynchronous.
Only the ring node's handshake crosses between them.

``rst_n`` asserts asynchronously and is synchronized once at the top. A
registered tree then carries it to the banks and the top's units, so all
four banks leave reset in the same cycle. A bank's ``rst_n`` is a synchronous
input. ``ring_rst_n`` is synchronized in the ring node. ``test_mode``
bypasses both synchronizers. Every other register has a synchronous reset or
none.

A core reset alone empties the cache and every queue, returns the lookup
credit counts to their start values, starts the fill drain and toggles the
epoch. It leaves the descriptor and border SRAMs as they were. While it
lasts, and until every bank is out of reset, ``req_ready``, ``ret_valid``
and ``miss_valid`` are low. The fill port keeps its own state, drops every
beat and returns its credit, so the L2 does not need to see the core reset. The ring node passes words for this node on as retries until the
core's side of its handshake is idle again.

A ring reset alone clears the ring node's own state. The pass-through stage
has no reset, so words keep moving and none is lost. Words for this node are
passed on as retries until the node's reset synchronizer releases.

Each reset must be held for at least 10 ``ring_clk`` cycles (50 ns), so that
each domain sees the other's reset.

Floorplan and clocking
----------------------

The die is a 1.3:1 rectangle, wider than tall, because about 700 signal pins
sit on its south edge. The four banks stand in one row, ``u_bank0`` to
``u_bank3`` from west to east, all placed R0, with their south edges on a
strip of top-level logic that runs the full width of the die. Every bank
faces the top logic directly and no top-level bus crosses a partition.

In the strip, the request pins and the front end lie west of the center, the
return crossbar and its pins at the center, and the fill and miss pins east
of it. The fill bus runs the length of the strip with a tap under each bank.
Within an interface the pin order follows the neighbor's bit order. Clocks,
resets, ring and scan pins are on the west edge beside the ring node. The two
128x64 SRAMs sit in the strip west of the front end, out of the path of the
buses that cross the center. The long east-west buses use M6 and M7, also
over the banks' south parts.

In a bank the four data SRAMs form two columns of two, flush with the east
and west edges. The west column is mirrored so that both columns' pins face
a center channel of about 38 um. The texel select, the line buffers and the
line write multiplexer sit in that channel beside the SRAM pins, so only the
texel and fill buses and the addresses pass its south mouth. The south part,
about 37 um tall, holds the tag SRAMs, the wait FIFO, the lookup queue and
pipeline and the miss entries' control, next to the bank's pins. All bank
signal pins are on its south edge.

Each bank's clock tree is built from its own ``clk`` pin. The top's tree
drives each bank's ``clk`` pin early by the bank's insertion delay, so that
bank and top registers are balanced and the bank's port budgets, which
count from the mean clock arrival at its registers, hold at the top.

Power grid
----------

A bank routes signals and supplies on M1 to M5. It has M1 and M2 rails and
vertical M5 straps over the whole bank, joined to the SRAMs' M4 supply pins.
The straps are the bank's supply pins. The top routes signals on M1 to M7,
adds M6 and M7 straps joined to the banks' M5 pins, and wide M8 and M9 straps
that carry power alone. Supply enters from the GPU's bump array, with each
rail's bumps 50 um apart, modeled as source points on the M9 straps under a
16 um pad.

The static drop limit of 2.5% is shared out as 0.5% inside a bank and 2.0%
at the top, since the drops of the two levels add. For the drop each
256x128 macro is taken at 1.2 mW, each 64x64 at 0.5, each 128x64 at 0.4 and
each 64x28 at 0.2.

Sizes and margins
-----------------

Bank outline. The bank's macros take 6,203 um2: four data SRAMs of
16.72 x 84 um (5,618), four tag SRAMs of 14.63 x 6 um (351) and the register
file of 8.36 x 28 um (234). Two data SRAMs stacked are 168 um tall, and the
south part adds about 37 um, for a height of 205.74 um (a core 204.66 um
tall). The width follows from the synthesized cell area. Utilization is
measured on the detail-placed bank, before the clock tree and hold repair,
as standard-cell area over core area less the macros.

=============================================  ============  ====================================
Step                                           Value         Source
=============================================  ============  ====================================
Synthesized standard-cell area, base           3,661 um2     20,277 cells (runs/001)
Growth from synthesis to detailed placement    1.276         scan flops, buffers, repair (runs/002)
Placed cell area, base                         4,671 um2
Final revision, 8% more cells                  5,045 um2
Free core area at 55%                          9,172 um2
Core area with the macros                      15,375 um2
Core width at 204.66 um                        75.13 um
Die width with 0.216 um margins, on the grid   75.6 um       base then placed at 50.9%
=============================================  ============  ====================================

The bank is therefore 75.6 x 205.74 um (15,554 um2). Hold buffers and the
clock tree add about 4.6 points after placement (55.5% on the routed base,
runs/004), which the 55% target, a placement figure, does not count.

Die. Four banks of 75.6 um, three channels of 10 um (12 at most) and two
edge margins of 8 um give a width of 348.408 um on the 0.108 um site grid.
At 1.3:1 the height is 268.11 um on the row grid, and the die is
348.408 x 268.11 um, or 93,412 um2. The strip takes what the banks leave
after an 8 um north margin: 54 um, more than the 42 um that the buses across
its center need. The outline is fixed at RTL freeze, and the die area is a
goal of the top's sign-off (``die_area_um2`` at most 93,412).

Pins. About 700 signal pins on a south edge of about 334 um stand at a
pitch of about 0.44 um, inside the reach of the M4 and M6 tracks.

Lockstep loop. Each bank's ``adv_ready`` leaves a register and reaches its
pin by 100 ps after the clock. The top's four-way AND and the return queue
term, with the wires to the farthest bank, bring ``adv_pop`` to every bank's
pin by 400 ps. The bank then has the rest of the cycle, less 25 ps of
uncertainty and the register setup, to choose the head's next ready value
and the data SRAM address with a mux of registered values. The review put
the loop at about 560 ps of the 884 ps left after uncertainty.

Bank port budgets. The bank's budgets come from the top-level paths that
pass its pins. Each counts from the mean clock arrival at the bank's
registers, since the top's tree drives the bank's clock pin early by its
insertion delay. With 909 ps and 25 ps of setup uncertainty a boundary path
has 884 ps. An output due at its pin A ps after the clock takes an output
delay of 884 - A, and an input that arrives A ps after the clock takes an
input delay of A.

=================  =========  ==========  ===============================  ===================================
Port group         At pin ps  SDC ps      Bank's share                     Top's share
=================  =========  ==========  ===============================  ===================================
``adv_ready``      100        out 784     flop and driver                  four-way AND, return term, wires
``adv_pop``        400        in 400      484: pop select, SRAM address    (the same loop)
``texel_data``     100        out 784     flop and driver                  784 to R1 beside the crossbar
``lookup_*``       150        in 150      734: tag SRAM address, queue     X1 register beside the bank
``lookup_credit``  100        out 784     flop and driver                  784 to the credit counter
``miss_*`` out     100        out 784     flop and driver                  784 to the request slot
``miss_ready``     300        in 300      584                              slot flag and wire
``fill_*``         150        in 150      734: line buffer write           fill fan-out register and bus
``rst_n``          150        in 150      734                              reset tree leaf
=================  =========  ==========  ===============================  ===================================

The lockstep loop closes exactly: 100 ps to ``adv_ready``, 300 ps across the
top and back, and 484 ps inside the bank make 884 ps.

Miss entries. ``MISS_ENTRIES`` sets the number of outstanding misses of a
bank and, through a 512-bit line buffer each, most of the bank's size. It is
set from the first synthesis to bring a bank nearest 20,000 cells, within 4
to 16. With 16 entries the line buffers would not fit the center channel,
which bounds it from above.

Test
----

Full scan uses SDFH flops, which have only an inverted output, so chains
invert. No scan flop has an asynchronous reset, so resets are synchronous
except in the reset synchronizers. Chains have at most 1,500 flops, never
mix clock domains and never end on a synchronizer's first stage. Each bank
has six chains on its own scan ports. The top has seven chains in the core
domain and one in the ring domain: its 9,464 registers need seven chains to
stay within 1,500 flops each. Clock gates are ICG cells behind the
``tex_clock_gate`` wrapper with their test enable on ``scan_en``.

Protocol models
---------------

Two small Murphi models check the miss and fill protocol and the bank
pipeline before and beside the RTL. ``make model`` runs both with rumur
(outside CI). Each takes under five minutes on four threads.

``model/murphi/miss_fill.m`` holds two banks with one miss entry each, two
blocks, the fill queue of four beats, the owed-beat count with its drain,
and an L2 that answers each miss with two beats in either order. The L2 and
the fill path do not see a core reset. Up to three core resets come at any
moment, each toggling the epoch and starting the drain, so beats stay in
flight across them. A model-only marker flags every answer to a miss from
before the latest reset. The model checks that an entry is filled only with
its own block, that no marked beat reaches an entry, that credits are
conserved, that the owed count equals what the L2 still has to send, and
that every miss completes. It leaves out cycle timing (the arbiter and its
skid buffer are one unordered path, and the drain's end is an unordered
step), the power-up reset, beats that the L2 does not owe, and data other
than the block's identity. ``make model`` also runs a copy without the drain
(``tests/cases/miss_fill_no_drain.patch``) and passes only if that copy
fails, with an old fill reaching a new entry after two resets.

``model/murphi/bank_pipeline.m`` steps one bank cycle by cycle with two sets,
two ways, four blocks, two miss entries, a lookup queue of three, a register
file of four words behind the three flop slots, and a free input standing for
the other banks and the return path at each pop. It checks that no lookup
compares a stale tag, that no block sits in two ways, that every popped hit
reads its own block's line, that pops follow dispatch order and that every
dispatched pass can still pop. It leaves out the invalidate, the texel
select, the miss request register, individual beats, reset and the tree
pseudo-LRU (it uses true LRU over two ways).

The models found four cases that the plan left open. Each is now a rule
here and a case in the testbench.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - What the model showed
     - Rule
   * - MF-1
     - After two core resets the one-bit epoch repeats while the L2 still
       holds a miss from before the first. The same id goes out again and the
       old beats fill the new entry.
     - After a core reset no miss is sent and every beat is dropped until
       the L2 has sent every beat it owes (doc/interface.rst, Miss and fill).
   * - BP-1
     - A lookup whose tag read falls on the allocation's edge reaches its
       compare after the pending tag write has drained, and compares a stale
       tag.
     - Every pass in L1 and L2 corrects its match bits from the pending
       register in every cycle, and the pending write happens in the cycle
       after the allocation.
   * - BP-2
     - A hit moves the pseudo-LRU back onto a way whose miss is still
       waiting, and a second miss picks the same victim.
     - Allowed. Line writes happen at the FIFO head in allocation order, so
       every reader gets the line its own lookup found. The plan's sentence
       that two misses never pick one victim is read as: every allocation
       sees every earlier one.
   * - BP-3
     - A lookup held in L1 behind a stalled miss loses the allocation it read
       across, because the pending write changes the SRAM output under it.
     - A pass held in L1 keeps its corrected match bits in a register from its
       first L1 cycle.

The pipeline model also fixes that the line write uses the data SRAMs only in
a cycle with no read, which the bank meets because ``adv_ready`` is low while
the head's line is unwritten.

Revisions
---------

The base revision is signed off first. The final revision adds a fill
bypass: a wait-FIFO head waiting on a line being filled takes its texels
straight from the fill beats. It changes the path from the data SRAMs to the
texel select and the ``adv_ready`` term. It is an RTL patch with its test
change under eco/, built on a copy with the base floorplan, pins, macro
placement and grid, and signed off by its own configurations with the same
limits and a ``[frozen]`` table.
