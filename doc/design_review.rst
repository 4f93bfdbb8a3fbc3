Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case. The fix is part
of the specification (doc/spec.rst and doc/interface.rst), and the last
column names the testbench run, model or layout run that covers it. Bench
runs are named by their plusargs in design.json.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Bank 2 has every miss entry taken, a pass misses at L2 and the
       registered ready falls one cycle late, while three more passes are
       already launched. They are lost, reordered or allocated twice.
     - serious
     - Every arriving pass enters a lookup queue. The top dispatches against
       a credit count per bank returned on ``lookup_credit``. Held lookups
       compare against allocations not yet in the tag SRAM.
     - bench ``test=miss``; pipeline model ``bank_pipeline.m``
   * - R2
     - In a hit stream with pops held for two cycles the FIFO settles at
       occupancy three, and the next entry would be read from the register
       file at the edge that writes it, returning a stale pass.
     - serious
     - The FIFO output is a queue of three flop entries with a bypass from
       the write data. The register file is read only at an edge after the
       one that wrote the entry.
     - bench ``test=backpressure``; ``bank_pipeline.m``
   * - R3
     - Passes A to D reach one bank in consecutive cycles and A misses. A's
       tag write meets D's tag read on the single port, and B to D read the
       old tags.
     - serious
     - The tag waits in a pending-write register, the bank skips one lookup
       to write it, and lookups in flight forward from it.
     - bench ``test=miss``; ``bank_pipeline.m``
   * - R4
     - With texel select and line buffers south of the SRAMs, about 1,035
       data nets pass the mouth of a 20 um channel with 971 vertical tracks.
     - serious
     - Texel select, line buffers and line write multiplexer sit in a center
       channel of about 38 um beside the SRAM pins, so about 600 nets pass
       its mouth.
     - ``tex_bank`` placement and global route runs (runs/), congestion at
       the channel mouth
   * - R5
     - The 28 um register file does not fit a 27 um south part, and 4,096
       line-buffer flops exceed the area left there.
     - serious
     - Line buffers move to the center channel and the south part grows to
       about 37 um, for a bank of about 72 x 205 um.
     - ``tex_bank`` floorplan and placement runs (runs/)
   * - R6
     - About 1,014 nets cross the center of a 26 um top strip east to west,
       against 947 long-haul tracks.
     - serious
     - The strip grows to about 42 um, the long buses use M6 and M7 over the
       banks' south parts, and the two top SRAMs stay out of the bus path.
     - ``tex_l1`` placement and global route runs (runs/)
   * - R7
     - A descriptor write taken off the ring while ``rst_n`` is low lands
       several cycles after release, behind requests that used the old
       descriptor.
     - serious
     - The core reset is synchronized into the ring domain. Words for this
       node are retried while the core is in reset or its handshake side is
       not idle, and a write is acknowledged only after it is done.
     - bench ``test=reset``
   * - R8
     - In a sustained hit stream a ring write to the descriptor or border
       SRAM either waits forever or steals the port from a request.
     - serious
     - A descriptor access holds ``req_ready`` low for one cycle, a border
       access holds the pop for one cycle. Requests accepted before that
       cycle use the old contents.
     - bench ``test=ring``
   * - R9
     - The cache leaves reset before the L2 and its start-up credit pulses
       are lost, so the first miss never fills. A fill for a miss from
       before a core reset lands in a reallocated entry.
     - serious
     - Both sides start from a constant 4 credits. The miss id carries a
       reset epoch bit that the fill returns, and a beat that is not awaited
       is dropped with its credit returned.
     - bench ``test=reset``; message model ``miss_fill.m``
   * - R10
     - A descriptor write arrives one cycle after ``ring_rst_n`` rises,
       while the node's synchronizer still holds it in reset, and the word
       is neither taken nor passed on.
     - serious
     - The pass-through stage has no reset. While the node is in reset it
       passes every word on and marks words for this node for retry.
     - bench ``test=ring`` and ``test=reset``
   * - R11
     - A clamp-to-border texture sampled at u = v = -4.0 has four border
       texels and no block, makes no pass and never returns.
     - moderate
     - Every footprint makes at least one pass.
     - bench ``test=border``
   * - R12
     - Bank 0's miss register reaches miss pins east of the center through
       about 140 um and the arbiter, and needs about 425 ps of the 384 ps
       left by the 500 ps budget.
     - moderate
     - The arbiter output is registered beside the miss pins with a
       two-entry skid buffer, and the top's tree drives each bank's ``clk``
       pin early by the bank's insertion delay.
     - ``tex_l1`` placement timing of the miss port (runs/)
