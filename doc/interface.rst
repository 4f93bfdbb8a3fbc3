Interface
=========

The cache has one core clock (``clk``) and one register ring clock
(``ring_clk``), asynchronous to each other. Every port except the ring,
``ring_clk`` and ``ring_rst_n`` belongs to ``clk``. All transfers are
sampled at the rising edge. Bit 0 is the least significant bit of every
field.

Ports of ``tex_l1``
-------------------

==================  =====  ==========  ==========================================
Port                Dir    Width       Use
==================  =====  ==========  ==========================================
``clk``             in     1           core clock, 909 ps
``rst_n``           in     1           core reset, active low, asynchronous assert
``ring_clk``        in     1           ring clock, 5 ns
``ring_rst_n``      in     1           ring reset, active low, asynchronous assert
``scan_en``         in     1           scan shift enable
``test_mode``       in     1           test mode, bypasses reset synchronizers
``scan_in``         in     32          scan chain inputs
``scan_out``        out    32          scan chain outputs
``req_valid``       in     1           request valid
``req_ready``       out    1           request ready (registered)
``req_u``           in     25          signed 16.8 texel coordinate, x axis
``req_v``           in     25          signed 16.8 texel coordinate, y axis
``req_layer``       in     12          array layer
``req_face``        in     3           cube face
``req_mip``         in     4           mip level
``req_desc``        in     7           descriptor index
``req_mask``        in     4           texels wanted, one bit per texel slot
``req_tag``         in     18          request tag, returned unchanged
``ret_valid``       out    1           return valid
``ret_ready``       in     1           return ready
``ret_texel``       out    256         four 64-bit texel slots
``ret_tag``         out    18          tag of the request
``miss_valid``      out    1           miss request valid
``miss_ready``      in     1           miss request ready
``miss_addr``       out    36          block address of the missed 64-byte block
``miss_id``         out    7           ``{epoch, bank[1:0], entry[3:0]}``
``miss_desc``       out    7           descriptor index of the lookup that missed
``fill_valid``      in     1           fill beat valid
``fill_id``         in     7           ``miss_id`` of the miss that the beat answers
``fill_beat``       in     1           0 for bytes 0 to 31 of the block, 1 for 32 to 63
``fill_data``       in     256         beat data, byte 0 in bits 7:0
``fill_credit``     out    1           one pulse for each beat that leaves the fill queue
``ring_in_valid``   in     1           ring word valid
``ring_in_kind``    in     3           ring word kind
``ring_in_addr``    in     16          ``{hop[5:0], register[9:0]}``
``ring_in_data``    in     64          write data or read data
``ring_out_*``      out    1+3+16+64   the same fields, toward the next node
==================  =====  ==========  ==========================================

The request payload is 98 bits, the return payload 274, the miss payload 50
and the fill payload 264.

Scan chains 0 to 23 belong to the banks (bank ``b`` owns chains ``6b`` to
``6b+5``), chains 24 to 30 to the top's core clock domain, and chain 31 to the
ring clock domain.

Texture descriptor
------------------

The descriptor SRAM holds 128 descriptors of 64 bits. ``req_desc`` selects
one.

=========  ===============  ===================================================
Bits       Field            Meaning
=========  ===============  ===================================================
19:0       ``base``         block address bits 35:16 of the texture
23:20      ``width_log2``   log2 of the width of mip 0 in texels
27:24      ``height_log2``  log2 of the height of mip 0 in texels
29:28      ``size``         texel size: 0 = 8, 1 = 16, 2 = 32, 3 = 64 bits
31:30      ``wrap_u``       wrap mode on x
33:32      ``wrap_v``       wrap mode on y
35:34      ``kind``         0 = 2D, 1 = 2D array, 2 = cube, 3 = cube array
39:36      ``last_mip``     highest mip level stored
44:40      ``slice_log2``   log2 of the distance between slices, in blocks
51:45      ``border``       border color index
63:52      ``last_layer``   highest array layer stored
=========  ===============  ===================================================

Wrap modes: 0 = repeat, 1 = mirrored repeat, 2 = clamp to edge, 3 = clamp to
border. Cube kinds use ``width_log2`` for both axes and ignore the wrap
modes.

Texel coordinates
-----------------

The mip level is ``m = min(req_mip, last_mip)``. The level is
``w = max(width_log2 - m, 0)`` texels wide and ``h = max(height_log2 - m, 0)``
texels tall (as log2), so its size is ``W = 2^w`` by ``H = 2^h``.

The footprint's texels are, with ``x0 = floor(req_u / 256 - 0.5)`` and
``y0 = floor(req_v / 256 - 0.5)`` as 18-bit signed integers (``req_u`` taken as
a signed integer of 25 bits):

====  ==============
Slot  Texel
====  ==============
0     ``(x0,   y0)``
1     ``(x0+1, y0)``
2     ``(x0,   y0+1)``
3     ``(x0+1, y0+1)``
====  ==============

A slot whose ``req_mask`` bit is 0 makes no access and returns 0.

For 2D and array kinds each coordinate ``c`` on an axis of size ``N`` is
wrapped independently:

==================  ===========================================================
Mode                Result
==================  ===========================================================
repeat              ``c mod N`` (the low bits of ``c``)
mirrored repeat     ``c mod N`` if bit ``log2 N`` of ``c`` is 0, else ``N - 1 - (c mod N)``
clamp to edge       ``c`` limited to ``0 .. N-1``
clamp to border     ``c`` if ``0 <= c < N``, else the texel is a border texel
==================  ===========================================================

The mirrored rule reads bit ``log2 N`` of the two's complement value, so
``c = -1`` gives 0 and ``c = N`` gives ``N - 1``. A texel is a border texel if
either coordinate leaves the level under clamp to border.

For cube kinds each coordinate is first limited to ``-1 .. N`` (``N = W``).
A texel that is outside ``0 .. N-1`` on one axis only moves to the neighbor
face by the table below, where ``j`` is its coordinate along the edge. A
texel that is outside on both axes is clamped to the nearest corner texel of
its own face. ``req_face`` values 6 and 7 are taken as face 5. Faces are
numbered +X, -X, +Y, -Y, +Z, -Z as 0 to 5, and the edges are left
(``x = -1``), right (``x = N``), top (``y = -1``) and bottom (``y = N``).

====  ======  ========  =========  =========
Face  Edge    New face  New x      New y
====  ======  ========  =========  =========
+X    left    +Z        N-1        j
+X    right   -Z        0          j
+X    top     +Y        N-1        N-1-j
+X    bottom  -Y        N-1        j
-X    left    -Z        N-1        j
-X    right   +Z        0          j
-X    top     +Y        0          j
-X    bottom  -Y        0          N-1-j
+Y    left    -X        j          0
+Y    right   +X        N-1-j      0
+Y    top     -Z        N-1-j      0
+Y    bottom  +Z        j          0
-Y    left    -X        N-1-j      N-1
-Y    right   +X        j          N-1
-Y    top     +Z        j          N-1
-Y    bottom  -Z        N-1-j      N-1
+Z    left    -X        N-1        j
+Z    right   +X        0          j
+Z    top     +Y        j          N-1
+Z    bottom  -Y        j          0
-Z    left    +X        N-1        j
-Z    right   -X        0          j
-Z    top     +Y        N-1-j      0
-Z    bottom  -Y        N-1-j      N-1
====  ======  ========  =========  =========

The table follows the usual cube map convention, in which face +X maps its
``x`` axis to -z and its ``y`` axis to -y. A cube texel is never a border
texel.

Block address
-------------

A 64-byte block holds a tile of texels in row-major order, texel ``(tx, ty)``
of the tile at bits ``(ty * TW + tx) * S`` upward, where ``S`` is the texel
size in bits.

====  ==============  =============
Size  Tile (TW x TH)  log2 (bw, bh)
====  ==============  =============
8     8 x 8           3, 3
16    8 x 4           3, 2
32    4 x 4           2, 2
64    4 x 2           2, 1
====  ==============  =============

For a texel ``(x, y)`` of level ``m``, the block position is
``bx = x >> bw``, ``by = y >> bh`` and the tile position is the low bits. The
level is ``lw = max(w - bw, 0)`` blocks wide and ``lh = max(h - bh, 0)``
blocks tall (as log2). The Morton index interleaves the low
``k = min(lw, lh)`` bits of both, x first (bit ``2i`` is ``bx[i]``, bit
``2i+1`` is ``by[i]``), and places the remaining high bits of the longer axis
above bit ``2k``.

The level offset within a slice counts from the blocks of mip 0,
``L0 = max(width_log2 - bw, 0) + max(height_log2 - bh, 0)``, with
``width_log2`` in place of ``height_log2`` for cube kinds. With ``a = L0 + 1 - m``, the offset is
``2^(L0+1) - 2^a`` when ``a >= 0`` and ``2^(L0+1) - 1 - a`` when ``a < 0``.
Every level then has a slot of at least its own size.

The slice is 0 for 2D textures, ``min(req_layer, last_layer)`` for arrays,
the face for cubes and ``8 * min(req_layer, last_layer) + face`` for cube
arrays, where the face is the one after the seam remap.

The 36-bit block address is the bitwise OR of ``base << 16``,
``slice << slice_log2``, the level offset and the Morton index, truncated to
36 bits. Software places textures so that these terms do not overlap: a
slice needs more blocks than the offset of level ``last_mip``, and the base
must lie above the last slice. Where they do overlap, the address is still
their OR.

The coordinates are taken at the level actually used, so a request whose
``req_mip`` exceeds ``last_mip`` reads level ``last_mip`` with its coordinates
as given. Fields that a kind does not use are ignored: ``req_layer`` for 2D
and cube kinds, ``req_face`` for 2D and array kinds, and both wrap modes for
cube kinds.

Bank and set
------------

With the block address ``A`` and ``fold = A[15:8] ^ A[23:16] ^ A[31:24] ^
{4'b0, A[35:32]}``, the index is ``I = A[7:0] ^ fold``. The bank is
``I[1:0]``, the set is ``I[7:2]`` and the tag is ``A[35:8]``. The address is
recovered as ``{tag, I ^ fold(tag)}``.

Passes
------

The texels of a footprint that are wanted and not border texels are grouped
by block address. Texels in one block share one access. The blocks are
ordered by the lowest slot that uses them. Pass ``p`` carries, for each bank,
the ``p``-th block of that bank in this order. The footprint makes as many
passes as the most blocks that fall in one bank, and at least one. A pass
with no block for a bank is an empty entry in that bank.

Return
------

``ret_texel[64*i +: 64]`` holds slot ``i``. The texels of a footprint's
blocks are read when each pass is popped, and its border colors when its
last pass is popped. A texel of ``S`` bits stands in
the low ``S`` bits with the rest zero. A border texel returns the border color
entry ``border`` of the descriptor, with the bits above ``S`` cleared. An
unwanted slot returns 0. Footprints return in request order with their
``req_tag``. A transfer on each valid/ready port happens at an edge where
both are high. ``ret_valid`` and ``miss_valid`` stay high, with their
payload unchanged, until taken. Until a request is taken, the address unit
may withdraw it or change its payload.

The return port gives one footprint per cycle whenever ``ret_ready`` is high
and finished footprints wait, including a backlog built while it was low.

The hit latency is counted in clock edges from the edge that accepts the
request to the edge after which ``ret_valid`` first shows it. It is 15
with no conflict, no miss and ``ret_ready`` high, in both revisions.

The fill latency is counted in clock edges from the edge at which the fill
pins take the first beat of a fill to the edge after which ``ret_valid``
first shows the footprint that missed. It is 9 in the base revision and 7 in
the final revision, for a footprint of one pass whose only miss is that
block, with no other pass in the cache, the two beats on consecutive cycles
and ``ret_ready`` high.

Miss and fill
-------------

A miss sends ``miss_addr``, the address of the block, with the id
``{epoch, bank, entry}``. When misses of several banks wait, the port
takes them in strict rotation, starting after the bank served last. The L2
answers each miss exactly once with two beats. Beat 0 holds bytes 0 to 31 of
the block and beat 1 bytes 32 to 63. The revisions differ in how the two
beats may follow each other:

=========  ========================================  ========================================
Rule       Base                                      Final
=========  ========================================  ========================================
Order      either beat first                         either beat first
Spacing    any, possibly interleaved with other      consecutive cycles at the fill pins,
           fills' beats                              with no other beat between them
Credits    one for each beat                         one for each beat, so the L2 starts a
                                                     fill only when it holds two
=========  ========================================  ========================================

In the final revision a bank may pop a pass that waits on a fill in the
cycle in which the fill's second beat reaches it, on the strength of the
first beat alone. If the L2 breaks the spacing rule and such a pass pops in
the cycle after a lone first beat, the cache makes no further pop until a
core reset, so that a line that was never written cannot be read. It returns
at most the footprint of that pass, with undefined texels in the slots that
the missing half serves. It keeps taking beats and returning their credits
meanwhile, and the core reset recovers it with the drain below. If no pass
pops in that cycle, the late beat costs only time.

The L2 may send a beat only while it holds a fill credit. It holds 4 after
its reset and the cache's fill queue holds 4 beats. Each beat that the cache
receives returns exactly one ``fill_credit`` pulse, whether it is used or
dropped, and also while the core is in reset. A beat is dropped if the core
is in reset, if the cache is draining (below), if its epoch is not the
current epoch, if its entry is not waiting for a fill, or if that entry
already has that beat.

The fill queue, its credit return and the count of owed beats are reset
only by a power-up reset (Resets). The L2 therefore keeps its credit count
and its outstanding misses through a core reset and does not need to see
that reset. Its own side of the miss and fill ports must be reset with a
power-up reset (4 credits, no miss outstanding).

The cache counts the beats that the L2 still owes, two for each miss taken
at the port and one less for each beat received. A core reset starts a
drain, which lasts until that count is zero. During the drain ``miss_valid``
stays low and every beat is dropped with its credit returned. Since no miss
is sent during the drain, every beat that arrives in it answers a miss from
before the reset, and none can reach an entry allocated after the reset,
however many core resets come before the L2 answers. A beat that the L2 does
not owe breaks its protocol. The count does not go below zero, but such a
beat can end a drain early.

The epoch is a bit of the core domain that toggles each time the core reset
ends. A power-up reset clears it and toggles it as it ends, so it is 1
after a power-up reset. A fill that answers a miss sent before a core reset
carries the old epoch, so the epoch check drops it too. It is a second
guard behind the drain.

Register ring
-------------

Ring words move one node per ``ring_clk`` cycle. The node passes each word
to ``ring_out`` with a latency of exactly one cycle.

====  ===================================================================
Kind  Word
====  ===================================================================
0     read request
1     write request, data in ``data``
2     read response, data in ``data``
3     write acknowledgment
4     read request passed on for retry
5     write request passed on for retry
6, 7  reserved, passed on unchanged
====  ===================================================================

A request with ``hop`` not zero is passed on with ``hop`` one less. A request
with ``hop`` zero is for this node. Responses, retries and reserved kinds are
passed on unchanged. A request for this node is taken off the ring and its
slot leaves empty (``ring_out_valid`` low) unless the node inserts a waiting
response there. The response keeps the request's address and goes out in
the first empty slot after the access is done, with data 0 for a write
acknowledgment.

A request for this node is passed on as a retry (kind 4 or 5, address and
data unchanged) when:

- the node is in ring reset, or its reset synchronizer has not released
- the core is in reset, or after a core reset its side of the handshake has
  not returned to idle
- another access of this node is outstanding, or its response has not yet gone
  out

A ring reset of the node alone cancels an access that the node has taken,
and its response is lost (see Resets). A requester therefore repeats every
request that has had neither a response nor a retry within 1,024
``ring_clk`` cycles of being sent. Every register access is safe to repeat.
A read changes nothing, a descriptor or border write writes the same word
again, and a second invalidate only drops lines that refill on demand. A
repeat that arrives while the first access is still outstanding, such as a
border write waiting for the return path to drain, is passed on as a retry.
After a ring reset, the node can take a request while the core side still
completes an access that the reset cut. The new access, which may repeat
the cut one, starts when that one is done, and its response can come after
the requester's time-out.

Registers:

===========  ======================  ====  ====================================
Address      Register                Dir   Notes
===========  ======================  ====  ====================================
0x000-0x07F  descriptor 0 to 127     rw    one descriptor SRAM word each
0x080-0x0FF  border color 0 to 127   rw    one border SRAM word each
0x100        control                 w     bit 0 = 1 invalidates every line
other        none                    rw    write acknowledged, read returns 0
===========  ======================  ====  ====================================

The control register reads as 0.

A write is acknowledged after it has been written, so a request accepted at
``req_`` after the acknowledgment reaches the node sees it.

Replacement
-----------

A miss takes an invalid way of its set if there is one, the lowest-numbered
first. Otherwise it takes the way that a tree pseudo-LRU of the set names,
which is never the way used by the set's most recent lookup. A set that has
seen at most four distinct blocks since the last invalidate or core reset
therefore still holds all of them, and a lookup of any of them hits.

Where requests meet
-------------------

Descriptor write against requests
    The write takes one cycle in which ``req_ready`` is low. Requests
    accepted before that cycle use the old descriptor and requests accepted
    after it use the new one.

Border color write against requests
    ``req_ready`` is held low from the moment the write reaches the core
    until every footprint accepted before it has popped its last pass, and
    so has read its border colors. The write then takes one cycle in which
    no pass is popped, and ``req_ready`` is released. Requests accepted
    before the write use the old color and requests accepted after it the
    new one. A border read holds only the pop, for one cycle.

Invalidate against lookups and misses in flight
    The invalidate is attached to the next pass dispatched after the write.
    That pass and every later one see no valid line. Passes dispatched
    earlier see the lines as before. A miss in flight completes. Its line
    is written into the data SRAM when it reaches the FIFO head, and its
    waiting hits return the filled data, but the line is not valid for later
    lookups. A later miss may allocate the same way while the earlier fill
    is pending. Lines are written in FIFO order, so each pass reads the line
    that its own lookup found.

Two texels of one footprint in one block
    They share one lookup and return the same block's data.

Two blocks of one footprint in one bank (bank conflict)
    The footprint takes one pass for each block in that bank, in the order
    above. It returns once, after its last pass.

Two lookups for one block in flight
    The first that misses allocates. Every later lookup of that block hits
    the allocated way, whether its tag is still pending or already written,
    and returns the filled data after the miss's line write.

Miss with every miss entry busy
    The bank holds the lookup until an entry frees. Passes behind it wait in
    order and no credit returns meanwhile.

Ring access during a core reset
    Passed on as a retry, as is any access until the core's side of the
    handshake is idle after the reset.

Core reset against the ring
    An access that the core side had started completes or is dropped as a
    whole, and the ring side waits for the handshake to return to idle.

Ring reset against the core
    The reset cancels the node's outstanding access. An access that the
    core side had started completes and its response is lost. The requester
    learns of this only by its time-out. The node can take a new request
    while the core side still completes the cut access, and the core side
    performs it after that one (Register ring).

Fill for a miss from before a core reset
    Dropped during the drain that follows the reset, with its credit
    returned. The epoch check would drop it as well.

Beat during a core reset
    Dropped, with its credit returned.

Fill for a waiting pass while ``ret_ready`` is low
    A pop needs a free place in the return queue, reserved from registered
    state, and never waits for ``ret_ready`` itself. With a place free and
    the other banks ready, the final pops the waiting pass in the cycle of
    its fill's second beat and the texels wait in that place. With none
    free, the pass stays at the head of its bank. Its line is written into
    the data SRAMs at the edge of the second beat all the same, so the texels
    wait there and are read at the later pop. The fill path holds no beat in either case. The base
    writes the line one edge later and reads it at the pop.

Fill for a miss whose pass has already popped
    Cannot happen while the L2 keeps its rules. A pass that waits on a fill
    pops at the earliest in the cycle of the fill's second beat, so both
    beats have arrived. A later beat with the same id is one that the L2
    does not owe, and is dropped with its credit returned. In the final,
    after a lone first beat that a pop has followed, the late beat only
    completes a line buffer that nothing reads, since the cache has stopped
    (Miss and fill).

Hit on a block whose fill is in flight
    The hit waits behind the miss (Two lookups for one block in flight) and
    never takes its texels from the beats. It pops at a later edge than the
    miss, whose line is written at or before its own pop, so it reads the
    filled line from the data SRAMs. In the final that can be the edge after
    the miss's pop. Both revisions return the filled data.

Miss that reuses an entry freed at its second beat
    In the final a line can be written, and its entry freed, at the edge at
    which its second beat arrives: on a bypassed pop, while the pass cannot
    pop, or in the pass's first cycle at the head. The next miss that takes
    the entry, which can carry the same ``miss_id``, takes both of its own
    beats and returns its own block. The beats of the earlier miss have all
    arrived by then, so none of them can reach it.

Core reset during a bypassed fill
    The fill queue stops passing beats to the banks one edge before the
    banks' own reset acts, so a bank can see the first beat of a fill
    without its second. Its pass may then pop in the next cycle, but that
    pop falls on the edge at which the bank's reset acts, so neither the pass
    nor the stop of a late beat is left behind. The second beat is dropped
    in the drain with its credit returned. No miss is sent during the drain,
    so it can never reach an entry allocated after the reset. A footprint
    popped before the reset is lost with the rest of the cache's contents.

Resets
------

``rst_n`` alone resets the core domain: the front end, the dispatch and
credit counters, every bank's pipeline, valid bits, miss entries and wait
FIFO, the miss arbiter and the return path. The cache is empty after it.
The descriptor and border SRAMs keep their contents. ``req_ready``,
``ret_valid`` and ``miss_valid`` fall at the first ``clk`` edge after
``rst_n`` falls and stay low through the reset. A transfer at that edge
completes before the reset reaches the cache: a request taken there is lost
with the cache's contents, and a miss taken there is answered and dropped
in the drain. ``req_ready`` stays low until every bank has left reset.
Counting the first ``clk`` edge at which ``rst_n`` is sampled high as edge
1, ``req_ready`` rises at edge 7, after a two-stage synchronizer, a
registered tree and the front end's two wake-up stages, so the first
request is taken at edge 8. A request offered earlier waits. The fill port
keeps running through a core reset and returns a credit for each beat (see
Miss and fill), and ``miss_valid`` stays low after the reset until the
drain has ended.

Whenever ``rst_n`` and ``ring_rst_n`` are asserted at the same time,
however briefly, the reset is a power-up reset, and the L2's side of the
miss and fill ports must be reset with it. A power-up reset also clears the
fill queue, its credit return, the owed-beat count, the drain and the epoch,
which a core reset alone leaves running. A reset alone must begin at least
2 ``ring_clk`` cycles (10 ns) after the other has ended.

``ring_rst_n`` alone resets the ring node's own state. Words still pass
through it, with those for this node passed on as retries. The first
request that the node takes is the one sampled at the fourth ``ring_clk``
edge after ``ring_rst_n`` rises.
A request for this node that arrives in the cycle in which ``ring_rst_n``
falls may be taken, and its response is then lost with the rest of the
node's state.

Each reset must be held for at least 10 ``ring_clk`` cycles, so that each
domain sees the other's reset.

Bank ports
----------

``tex_bank`` has these ports, all on its south edge except the clock, and all
timed to ``clk``:

==================  =====  =====  =============================================
Port                Dir    Width  Use
==================  =====  =====  =============================================
``clk``             in     1      core clock
``rst_n``           in     1      synchronous reset, active low
``scan_en``         in     1      scan shift enable
``test_mode``       in     1      test mode
``scan_in``         in     6      scan chain inputs
``scan_out``        out    6      scan chain outputs
``lookup_valid``    in     1      a pass arrives
``lookup_block``    in     1      the pass has a block in this bank
``lookup_inval``    in     1      clear every valid bit before this pass
``lookup_set``      in     6      set
``lookup_tag``      in     28     tag
``lookup_size``     in     2      texel size code
``lookup_mask``     in     4      slots that take texels from this block
``lookup_offset``   in     24     texel index in the block, 6 bits per slot
``lookup_desc``     in     7      descriptor index, for the miss request
``lookup_credit``   out    1      a pass left the lookup queue
``adv_ready``       out    1      the FIFO head can be popped (registered)
``adv_pop``         in     1      pop the head
``texel_data``      out    256    texels of the popped pass, per slot
``miss_valid``      out    1      miss request (registered)
``miss_ready``      in     1      the top takes the miss request
``miss_set``        out    6      set of the miss
``miss_tag``        out    28     tag of the miss
``miss_entry``      out    4      miss entry
``miss_desc``       out    7      descriptor index of the lookup
``fill_valid``      in     1      a fill beat for this bank
``fill_entry``      in     4      miss entry of the beat
``fill_beat``       in     1      beat number
``fill_data``       in     256    beat data
==================  =====  =====  =============================================

The top holds a lookup credit count for each bank, which starts at the
bank's lookup queue depth (4) at reset. A pass is dispatched to all four
banks at once, and only when every bank has a credit and every wait FIFO has
space. The top counts wait-FIFO occupancy itself: one for each dispatched
pass, less one for each pop, at most 64.

``adv_pop`` is high in a cycle in which every bank's ``adv_ready`` is high and
the return path has room. The bank pops its head at the end of that cycle.
``texel_data`` holds the popped pass's texels during the third cycle after
the pop cycle, in both revisions. A slot that the bank's block does not
serve is 0, so the top merges the four banks' buses with an OR.

Both revisions have these ports. They differ in when the head of the wait
FIFO is ready and when the line of a head that allocated one is written.

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - Case
     - Base
     - Final
   * - Beats of one miss entry on ``fill_``
     - either order, any spacing
     - either order, on consecutive cycles
   * - Line write of a head that allocated a line
     - one edge after the edge that puts the second beat into the line
       buffer, or at the end of the entry's first cycle at the head if that
       is later
     - at the edge that puts the second beat into the line buffer, or at the
       end of the entry's first cycle at the head if that is later, with or
       without a pop
   * - ``adv_ready`` for that head
     - set at the edge that writes the line
     - also set at the end of the cycle in which its first beat arrives while
       it is the head, so that it can pop at the edge that writes the line
   * - Pop at the edge of the line write
     - cannot happen
     - reads no data SRAM, the texels come from the line being written
   * - Pop of that head with its line incomplete
     - cannot happen
     - ``adv_ready`` stays low from that edge until ``rst_n``

In both revisions a head that allocated a line is not ready in its first
cycle at the head. The top's fill path neither holds nor reorders a beat, and
it drops both beats of a fill or neither, except at the start of a
reset. The banks therefore see a fill's two beats on consecutive cycles
whenever the L2 sends them so.
