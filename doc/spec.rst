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
reset, the core is out of reset and the synchronized acknowledge is low, and
no other access or response of the ring side is pending. Otherwise it leaves
as a retry.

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
before use, so the first request that the node takes is the one sampled at
the fourth ``ring_clk`` edge after ``ring_rst_n`` rises.

A ring reset clears the ring side alone. An access that the core side had
started goes on with its acknowledge low, so the node can take a new request
as soon as it leaves ring reset. The core side completes the cut access, sees that its
request went low and drops it unacknowledged, and then performs the new
one. Its response can come after the requester's time-out, and a repeat of
the cut access is performed after it.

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

Floorplan
---------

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

Clocking
--------

Every register of ``clk`` in the block, in the banks and at the top, is
clocked at one mean arrival, and the port budgets of both levels count from
it. The chip delivers ``clk`` to the block's pin early by that insertion, so
the insertion is paid once by the chip, and again as on-chip variation on
every path whose launch and capture clocks part inside the block. The
structure below is the shortest that the floorplan allows for that balance.
Its budget was set from the libraries' stage delays and the wires of a trial
build of the bank at placement, before the trees of the flow were built. The
flow's clock reports are given against it in doc/integration.rst and runs/.

Structure
~~~~~~~~~

``clk`` enters on the west edge, 2 um above the south-west corner. A trunk
of three buffers runs north and then east along the top of the strip to a
tap at the middle of the four banks, 190 um from the pin. Two branches leave
the tap.

- The bank branch is an H on M6 and M7. The tap drives two pair buffers,
  each midway between two banks' ``clk`` pins and 85 um from the tap, and
  each pair buffer drives its two pins, 43 um away. Every bank pin is
  reached through the same cells and the same length of wire.
- The register tree of the top starts at the tap and covers the strip, 348
  by 54 um. A short chain of delay buffers at its head makes up the
  difference between the two branches. Its buffers stand 30 um apart along
  the strip, so that part of its delay is wire, as on the bank branch.

Inside each bank a root buffer at the ``clk`` pin, 2.3 um from the bank's
south-west corner, drives the bank's own tree. The ring clock has a tree of
its own from its pin on the west edge. It is asynchronous to ``clk`` and is
not balanced with it.

Both levels build their register trees by one rule, from the registers up.
Registers are grouped by halving their spread across its longer side until
each group has at most 20 registers within 24 um, and each group gets a leaf
buffer at its center. The leaf buffers are grouped the same way, at most 8
a group, within 60 um at the second level, 150 um at the third and 400 um
above, until one buffer remains. A clock gate takes the place of a buffer.
Its own registers get levels of their own first, the gate is moved to the
middle of what it drives, and its clock pin joins the tree at the level that
its depth gives, so that every register sees the same number of cells from
the root. Each memory's clock pin has a buffer of its own, which hangs one
level above the leaf buffers. Buffers and gates are SLVT, which takes about
15% off the insertion at SS for a few hundred cells, and the wires are
estimated on M5, where the tree is routed. The nets from the fourth level
up, the root's, the trunk's and the branch's run at twice the width and
spacing, which halves their resistance. Cell sizes then balance the tree at
SS and FF together.

Bank tree
~~~~~~~~~

A bank has 8,998 registers in 75.6 x 205.74 um: 2,086 on the free clock
and 6,912 behind 27 clock gates. Each of 26 gates clocks one half of a miss
entry's line buffer, 256 registers spread over the 135 um of the center
channel, and one gates the texel output registers. Its ten memory clock pins
lie on the SRAMs' inner edges. The farthest register is about 240 um of
wire from the ``clk`` pin.

================  =====  =================  ========  =====  =====
Stage             Cells  Cell               Reach     SS ps  FF ps
================  =====  =================  ========  =====  =====
root at the pin   1      BUFx24             135 um    65     45
level 5           1      BUFx24             100 um    40     27
level 4           4      BUFx16f to x24     60 um     35     23
level 3 or gate   31     BUFx12 to x24,     40 um     35     23
                         ICGx8DC
level 2           100    BUFx8 to x16f      30 um     35     23
leaf              670    BUFx4 to x12       12 um     35     22
================  =====  =================  ========  =====  =====

The budget is 245 ps at SS and 163 ps at FF from the pin to the registers'
mean, against 341 and 206 ps for the tree of release 1.0, whose builder
split the clock in two at almost every level and reached the registers
through ten or eleven cells. The FF figures are each part's own, from the
FF library on the same wires; the wire-heavy upper stages keep a larger
share of their SS delay than the short leaf stages. The skew bound is 30 ps
at each corner.

A gate's clock pin arrives about two stages, some 70 ps at SS, ahead of its
registers, so the path that sets its enable has that much less of the cycle
than a path between registers. The line buffers' enables had 170 ps of
setup slack or more with the gates beside their enable logic. Each gate now
sits up to 70 um from that logic, which costs its enable some 30 ps of wire.

Top tree and branch
~~~~~~~~~~~~~~~~~~~

=======================================  =====  =====
Part                                     SS ps  FF ps
=======================================  =====  =====
pin to the tap, three buffers, 190 um    110    72
tap to the bank pins, one buffer         45     30
bank tree, pin to registers              245    163
bank registers from the block's pin      400    265
top tree from the tap, six levels        240    160
delay at the top tree's head             50     33
top registers from the block's pin       400    265
=======================================  =====  =====

The target for the mean ``clk`` insertion at the top's registers is at most
455 ps at SS, 20% below release 1.0's 569 ps, which leaves 55 ps for what
placement, routing and the balance add. The two branches below the tap are
built of the same SLVT buffers, and the delay at the top tree's head is
sized at SS and FF together. Wire delay is the same at both corners while a
cell's falls to about 0.65 at FF, so a branch with more of its delay in
wire is late at FF against one of cells. The bank side has the long wires
of the branch and of the bank's upper levels. A delay chain of cells beside
the tap, behind a branch that had a buffer of its own below the tap, left
the banks 23 ps apart between the corners against the bound of 10 ps
either way. The tap therefore drives the pair buffers directly, which
halves the delay that the register side needs, and the delay buffers are
spread along the strip. The banks' registers must land within 10 ps of
the top registers' mean at SS and at FF, and the flow stops where either
corner misses.

The insertion is a figure of the layout. The chip takes it, at SS and FF,
from the integration notes of the revision that it builds in, and the
timing views carry it on the ``clk`` pin.

On-chip variation
~~~~~~~~~~~~~~~~~

Each path carries 5% of the clock delay on the parts of its launch and
capture trees that it does not share, late on one and early on the other.
The timer credits the shared part back.

==========================  ========================  ===========  ===========  ==========
Path                        Shared clock path         Unshared SS  Setup at SS  Hold at FF
==========================  ========================  ===========  ===========  ==========
bank to top, top to bank    pin to the tap            290 ps each  29 ps        19 ps
inside a bank               pin to level 5 at least   140 ps each  14 ps        9 ps
inside the top              pin to the tap at least   290 ps each  29 ps        19 ps
port path, block's side     none                      400 ps       20 ps        13 ps
==========================  ========================  ===========  ===========  ==========

A port's budget counts from the registers' mean arrival, so the block's
side of a port path carries the variation of its whole clock path, and the
chip's tree carries the other side. Release 1.0 carried 44 ps on a path
between a bank and the top at SS and 28 ps at FF, and 28 and 18 ps on the
block's side of a port path.

Memories, scan and the ring clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every memory asks 50 ps of hold at its write pins, which the registers that
write it, a few microns away, cannot give alone. Each memory's clock
therefore leads the mean arrival of the registers that drive its inputs by
35 ps at SS and 25 ps at FF. This costs the memories' input paths as much
setup and gives it to their read paths. The texel output registers are
clocked at the mean like the rest. Release 1.0 clocked them 10 ps early for
the bank's ``texel_data`` budget of 100 ps from the mean to the pin, which
the shorter tree meets without, and the early registers widened the skew
that the shift paths see.

In shift and capture modes both clocks run at 10 ns on the same trees, and
only hold binds. A chain never mixes clock domains and never leaves its
level (Test), so every link lies inside one tree, and the links that pass
the block's or a bank's scan ports are port paths.

The ring clock drives 169 registers of the ring node beside its pin. Its
tree is three levels and a root, about 130 ps at SS, and the ring budgets
of 2.0 ns count from its own mean.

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
(outside CI), together with the final revision's copies (Final revision:
fill bypass). Each takes under five minutes on four threads.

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

Final revision: fill bypass
---------------------------

In the final revision a wait-FIFO head that waits on its own fill pops in
the cycle in which the fill's second beat reaches the bank. Its texels are
selected from the line as that beat completes it, and the line is written
into the data SRAMs at the same edge. The final relies on the L2 sending the
two beats of a fill on consecutive cycles (doc/interface.rst, Miss and
fill), which the base must not assume. Both revisions have the same ports,
outline, pins, macro placement and power grid. The bank changes, and at the
top only the fill queue's fan-out registers, which load only with a
forwarded beat (Fill bus at the top, below). The rest of the top's RTL,
including its four-way AND and ``adv_pop``, is that of the base.

Head and beat
~~~~~~~~~~~~~

The head waits on a line being filled when it is present, carries the
allocation flag and ``head_written`` is clear. A beat belongs to that line
when the head's miss entry accepts it, by the test that also writes the line
buffer (``fill_valid`` high, ``fill_entry`` equal to the head's entry, the
entry valid and still without that beat). From this test and the entry's two
present bits the bank forms two terms in every cycle:

- the line is complete when each half is present or arriving in this cycle
- ``line_due`` is high when neither half is present and one is arriving

In the base ``line_write`` uses the present bits only, so the line is
written one cycle after its second beat. In the final ``line_write`` is the
first term for an allocating head that is not yet written, so the second beat
is written in the cycle in which it arrives. ``line_due`` is new.

The bank has no fill register of its own. Its ``fill_`` inputs come from the
top's fan-out register, one edge behind the pin register. A beat multiplexer
behind the line-select tree takes each half of the head entry's line from the
fill inputs when that half arrives in this cycle, and from the line buffer
otherwise (two 256-bit 2:1 multiplexers). Its output feeds the data SRAMs'
write data and the texel select. In the pop cycle the second beat therefore
comes straight from the fill inputs and the first from the line buffer.

Cycle by cycle
~~~~~~~~~~~~~~

The table follows a head that waits on its fill, with every other bank ready
and room in the return queue. In cycle c0 the first beat is on the bank's
fill inputs, two edges after the fill pins took it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Cycle
     - Base
     - Final
   * - c0
     - first beat into the line buffer
     - first beat into the line buffer, ``line_due`` sets ``adv_ready``
   * - c1
     - second beat into the line buffer
     - ``adv_ready`` high, second beat on the fill inputs, line written into
       the data SRAMs, pop, the head's words loaded into ``select_word``
   * - c2
     - line written, ``adv_ready`` set
     - D: ``select_word`` held, offsets and size passed to S
   * - c3
     - ``adv_ready`` high, pop, data SRAM read
     - S: ``texel_data`` loaded
   * - c4
     - D: ``select_word`` loaded
     - ``texel_data`` at the bank's pins, R1
   * - c5
     - S: ``texel_data`` loaded
     - R2: ``ret_`` registers loaded
   * - c6
     - ``texel_data`` at the bank's pins, R1
     -
   * - c7
     - R2: ``ret_`` registers loaded
     -

The final adds no stage. ``texel_data`` holds the popped pass's texels in
the third cycle after the pop cycle, as in the base, so the top's return path
and its six return-queue places are unchanged.

Texel select
~~~~~~~~~~~~

In the base the word select (the 64-bit word that holds each slot's texel)
works in D on the data SRAM read. In the final a 512-bit 2:1 multiplexer in
front of it chooses the line by ``read_valid``, the register that marks a pop
at the previous edge:

- with ``read_valid`` set, the data SRAM read, with the popped pass's offsets
  and size from the ``read_`` registers, as in the base
- otherwise, the line from the beat multiplexer, with the offsets and size of
  the head slot

``select_word`` moves behind a clock gate, which loads it at every edge
except the one after a bypassed pop. A bypassed pop therefore loads
``select_word`` at its own edge, and the D cycle that follows only passes the
offsets and size to S. In a cycle without a pop at the previous edge the word
select works on the line of the head slot's miss entry, whatever the head is.
That result is used only when the edge is a bypassed pop, because
``texel_data`` loads only after a pop.

This needs ``select_word`` to be free at the edge of a bypassed pop. It is,
because ``ready_pop`` keeps the base rule that a head that allocated a line
is not ready in its first cycle at the head. An allocating head is made ready
only through ``ready_hold``, at an edge without a pop, so a bypassed pop
never follows a pop at the previous edge.

=================  ====  ==================================================  ==================
Register           Bits  Set at an edge with                                 Cleared
=================  ====  ==================================================  ==================
``read_bypass``    1     a pop of an allocating head not yet written         at the next edge
``fill_fault``     1     a pop of an allocating head whose line is           by ``rst_n`` only
                         incomplete
=================  ====  ==================================================  ==================

Line write and the data SRAM port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line is still written into the data SRAMs, since later lookups and the
hit entries behind the allocation read it there. The write happens at the
first edge at which the entry is the head and its line is complete, whether
the head pops at that edge or not. When the head pops at that edge the pop
needs no read, because its texels come from the line. The write and the pop
are then one access of the single port, with enable and write high at the
head's set and way. Any other pop reads, and no write is then due, since its
head either allocated no line or had its line written at an earlier edge.
The enable keeps the base's form, the OR of ``line_write`` with a pop of a
head that has a block, so ``adv_pop`` passes the same gates to the macros'
enable pins. The miss entry is freed at the write, as in the base.

A write at the edge of the second beat sets that beat's present bit at the
edge at which the free clears the entry's valid bit. This happens on a
bypassed pop, on a write while the pass cannot pop (for example with the
return queue full while ``ret_ready`` is low), and on a second beat that
arrives in the head's first cycle. The free clears only the valid bit, so
the entry is then free with both present bits set. A free entry takes no
beat, because the test that writes a line buffer needs the valid bit. The
allocation that reuses the entry clears both present bits at the edge at
which it sets the valid bit, so the next miss starts with neither beat and
takes both of its own.

The order rule of the base holds unchanged. An old line is overwritten only
while the allocating entry is the head, after every older entry has popped
and read. A younger entry that uses the new line pops at a later edge than
the write, so it reads the new line from the data SRAMs.

Lockstep advance
~~~~~~~~~~~~~~~~

``adv_ready`` stays a registered flag, loaded with ``ready_pop`` at an edge
with a pop and with ``ready_hold`` otherwise. The final changes the terms as
follows.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Term
     - Base
     - Final
   * - ``ready_hold``, head present
     - the head allocated no line, or ``head_written``, or ``line_write``
     - the same, or ``line_due``, with ``fill_fault`` clear
   * - ``ready_hold``, no head
     - the arriving entry allocated no line
     - the same, with ``fill_fault`` clear
   * - ``ready_pop``
     - the next head allocated no line
     - the same, with ``fill_fault`` clear and, if the popped head allocated a
       line, that line written at or before this edge

``line_due`` and the wider ``line_write`` come from ``fill_valid`` and
``fill_entry``, which reach the bank's pins 150 ps after the clock, and from
registered state (the head slot, ``head_written`` and the entry's present
bits). They settle at about 300 ps, ahead of ``adv_pop`` at 400 ps.
``adv_pop`` still meets one 2:1 multiplexer in front of ``adv_ready``, as it
does in front of ``read_bypass`` and ``fill_fault``, choosing between values
computed ahead. The loop keeps its 100 ps to the pin, 300 ps across the top
and 484 ps in the bank. The texel select's new multiplexer is driven by
``read_valid``, not by ``adv_pop``, so the load on ``adv_pop`` grows by the
two new flops only.

A late second beat
~~~~~~~~~~~~~~~~~~

``line_due`` counts on the second beat arriving in the next cycle. If the L2
sends it later and the head pops in that next cycle, the line is incomplete
at the pop. The pass's texels in the missing half are then undefined, no line
is written and ``fill_fault`` is set. ``adv_ready`` stays low from that edge
until ``rst_n``, so no later pass pops and no line that was never written is
read as valid. The bank still takes beats, and the top still returns their
credits, so a core reset recovers the cache with its usual drain. If the head
does not pop in that cycle, ``line_due`` has fallen and the head waits for its
second beat as in the base.

Timing
~~~~~~

The new paths end at ``select_word``, at the data SRAMs' write pins and at
``adv_ready``'s multiplexer. They lie in the center channel, where the line
buffers, the line-select tree and the texel select sit, and no new net
crosses the channel's south mouth. The figures are estimates at SS from the
Liberty views, not from a run: about 40 ps for an AO22 level with its wire,
80 ps from a flop's clock to its output, and 240 ps from the data SRAM's
clock to its read data with 55 ps of write setup, both with the 10% derate.
The cycle leaves 884 ps after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 26 56 9 9

   * - Path
     - Steps (ps)
     - Total
     - Slack
   * - Data SRAM read to ``select_word``, after a pop
     - SRAM 240, wire 30, 512-bit multiplexer 40, word select 120, setup 30
     - 460
     - 424
   * - Line buffer to ``select_word``, in the pop cycle
     - head entry register 80, select buffers across the channel 180,
       line-select tree 160, beat multiplexer 40, wire to the texel select
       60, 512-bit multiplexer 40, word select 120, setup 30
     - 710
     - 174
   * - Fill inputs to ``select_word``, in the pop cycle
     - pins 150, beat test 120, select buffers to 256 multiplexers 100, beat
       multiplexer 40, wire 60, 512-bit multiplexer 40, word select 120,
       setup 30
     - 660
     - 224
   * - Fill inputs to the data SRAMs' write data
     - pins 150, beat test 120, select buffers 100, beat multiplexer 40,
       wire 60, SRAM setup 55
     - 525
     - 359
   * - Fill inputs to the data SRAMs' write and enable pins
     - pins 150, beat test 120, OR 40, buffers to four macros 60, SRAM setup
       55
     - 425
     - 459
   * - Fill inputs to ``adv_ready``'s multiplexer
     - pins 150, beat test 120, ready terms 30
     - 300
     - 100 before ``adv_pop``

The longest is the line-select path in the pop cycle, which in the base ran
only to the SRAMs' write pins (about 535 ps). The 512-bit multiplexer adds
40 ps to the base's data SRAM path. Every path from the fill inputs stays
within the 734 ps that their budget leaves inside the bank.

The first synthesis of the final bank, with ideal clocks, wires estimated
from fan-out and no repair, has its worst path from ``fill_entry`` to the
data SRAMs' enable pins at -197 ps. It runs through the beat test, the
complete term and ``line_write``. About half of its delay in the bank is two
undersized cells that drive 15 and 4 loads with slews above 300 ps. The
base's worst path in the same synthesis runs from ``adv_pop`` to the wait
FIFO slots at -118 ps, and the base met timing after placement and
repair. The final's layout runs met it after the texel select was
rearranged (runs/010), and both levels of the final are signed off
(runs/011).

Fill bus at the top
~~~~~~~~~~~~~~~~~~~

In the base the fill queue's fan-out registers (``bank_fill_entry``,
``bank_fill_beat`` and ``bank_fill_data``) load from the pin register at
every edge, so whatever the L2 drives on its fill pins between beats runs
along the whole fill bus and into all four banks. The interface allows any
value there, and the bench's L2 drives random data between beats. In the
whole sign-off of the final top's first closed layout (commit 2940779,
runs/010) the repeaters of that bus drew 6.0 mW of the top's own 21.4 mW,
with the fill pins toggling in every cycle and beats on 15% of the cycles,
and the static drop at a bank's supply pin ended 0.004% over the top's
share on the frozen grid.

In the final revision these three registers load only when a beat is
forwarded to a bank (``beat_current``), and in a core reset, so that they
leave the reset with known values. A bank reads its ``fill_`` inputs only
with its ``fill_valid``, which is registered from the same term, so the
banks see the same beats at the same edges as in the base. The change adds
a load enable on 261 registers, about 265 cells, and no flop. The bus now
moves only with a beat. ``tools/fill_bus_hold.sh`` checks this on the fill
queue alone, with random pins in every cycle: each forwarded beat must reach
the bus with the entry, beat number and data that the pins carried two edges
before, and the bus must hold in every other cycle outside a reset. The
base's fill queue, which loads at every edge, fails it.

Cells and scan
~~~~~~~~~~~~~~

The estimate counts about one cell for each multiplexed bit. ASAP7 has no
2:1 multiplexer cell, so each bit is an AO22 with a shared inverted select.
The sizing runs agree: each miss entry added about 1,150 cells, 560 of them
registers, so its 512 bits of line select and its control took about 600
(runs/001).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Width
     - Cells
   * - Beat multiplexer
     - 2 x 256
     - 512
   * - Multiplexer in front of the word select
     - 512
     - 512
   * - Byte positions from the head slot and their multiplexer
     - 4 x 6
     - 50
   * - Beat test on the head entry, complete and ``line_due`` terms
     -
     - 20
   * - Next state of ``adv_ready``, ``read_bypass`` and ``fill_fault``
     -
     - 15
   * - ``read_bypass`` and ``fill_fault``
     - 2
     - 2
   * - Clock gate of ``select_word``
     - 1
     - 1
   * - Select buffers (``read_valid`` to 536 loads, two beat selects to 256
       each)
     -
     - 60
   * - Total
     -
     - about 1,170

That is 5.8% of the base bank's cells, below the requirements' estimate of
about 8%. The top adds the load enable of its fill bus (above). In area the additions come to about
150 um2 synthesized, mostly 1,024 AO22 cells of 0.131 um2, or about 195 um2
after the placement growth of 1.276.

Synthesis checks the estimate. The final bank synthesizes to 21,837 cells
and 9,000 registers, against 20,277 cells and 8,998 registers for the base
in the same synthesis (``make synth-bank-final`` on the patched copy and
``make synth-bank``). The 1,560 added cells are 7.7% of the base. The area
of the standard cells grows by 157 um2, from 3,661 to 3,818 um2, as
estimated. The count is higher than estimated because synthesis maps part of
the multiplexers onto AO and OA cells with inverted inputs, which adds about
990 inverters. With the growth of 1.276 the placed bank would take about
4,872 of its 9,177 um2, or 53.1%.

No logic is added to bring the bank nearer to the requirements' about 8%
or to the 55% for which the outline was sized, since every cell must serve
the function. The 55% of the final revision is therefore a bound and not a
goal. The final's placement measures the bank's utilization and reports it
against that bound.

The bank's six chains hold 8,998 flops of the 9,000 that six chains of 1,500
allow, and no scan port can be added. The final adds two flops,
``read_bypass`` and ``fill_fault``, which fill the chains. That is why the
texel select holds ``select_word`` rather than keeping the popped entry's
index or a copy of the line, and why a late second beat stops the bank rather
than leaving the line to be written later, which would need its set, way and
entry in 13 more flops.

Latency
~~~~~~~

The hit latency stays 15 cycles, since the 512-bit multiplexer sits inside
D. A head that waits on its fill pops two cycles earlier. From the edge at
which the fill pins take the first beat to ``ret_valid`` takes 9 edges in the
base and 7 in the final, for a footprint whose last pass waits at the head
for that fill. A line that is complete before its entry reaches the head is
written in the entry's first cycle there, and the entry pops at the next
edge, as in the base. The time from a request to ``miss_valid`` does not
change. Since a bypassed pop cannot follow a pop, a run of heads that wait
on their fills pops at most every second cycle, which is what the fill port
delivers (two beats a line for the four banks together).

Protocol models of the final
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision has copies of both models,
``model/murphi/miss_fill_final.m`` and ``model/murphi/bank_pipeline_final.m``.
The base models stay as they are and check the base.

``miss_fill_final.m`` differs from the base's model in its L2, which sends
both beats of a fill at once, in either order, once it holds two credits.
The pin register and the fan-out register keep the order, so the two beats
stay neighbors in the fill queue. The model checks that no other beat reaches
the banks between them, and that the banks take both beats of a fill or
neither, except when a core reset begins between them.

``bank_pipeline_final.m`` steps the bank as the base's model does, with the
bypass added. Each cycle may carry one beat on the fill inputs. The L2 starts
a fill for any entry whose miss it has not answered, at the earliest in the
cycle after the allocation, and sends the second beat in the next cycle. An
entry has a valid bit and two present bits, which the free leaves and the
allocation clears. The model forms the complete and ``line_due`` terms,
writes the line at the first edge at which it is complete, and makes the
head ready through ``line_due`` at an edge without a pop. Beyond the base
model's checks it checks that a waiting pass pops only with its line
complete, that both halves of every written line came from beats of the
entry's own miss, and that a bypassed pop never follows a pop at the previous
edge, whose word select still needs ``select_word``.

==========================  ===========  ==========  ==========
Model                       States       Seconds     Result
==========================  ===========  ==========  ==========
``miss_fill_final.m``       16,054       1 to 2      no error
``bank_pipeline_final.m``   2,295,776    166 to 175  no error
==========================  ===========  ==========  ==========

The figures are from three ``make model`` runs on four threads. The models found
no fault in the final's plan. Their writer had to decide the following:

- The halves of a line are numbered in the order in which their beats
  arrive. The model's data is the block alone, so this covers both beat
  orders.
- The line buffer is tracked as the count of halves that beats of the
  entry's own miss wrote, not as data.
- The texel select is reduced to ``read_valid``, the register that marks a
  pop at the previous edge.
- The present bits start cleared. In the RTL they have no reset, and the
  allocation clears them before they are used.

The final's pipeline model leaves out what the base's leaves out, and a
second beat that comes late, which the final's L2 never sends. The stop
after such a beat is tested by the testbench. ``make model`` also runs a bad
input of each final model and passes only if it fails with the message
below.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Bad input
     - Change
     - Message
   * - ``tests/cases/miss_fill_final_beats_apart.patch``
     - The L2 sends each beat on its own, as the base's rule allows.
     - another beat reaches the banks between the two beats of a fill
   * - ``tests/cases/bank_pipeline_final_stale_present.patch``
     - The allocation keeps the present bits that the last line write left.
     - line written with a half that no beat of its miss brought

The second bad input fails after a miss reuses an entry whose line was
written at the edge of its second beat. The entry refuses the new miss's
beats and writes the old data as its line. The testbench repeats that
sequence with the line written on a bypassed pop and checks the texels of
both misses (``test=miss``, case ``bypass_reuse``).
