Design review
=============

The plan was reviewed against the requirements before design work began.
Each finding below was shown with a concrete failing case. The fix is part
of the specification (doc/spec.rst and doc/interface.rst), and the last
column names the testbench run, model or layout run that covers it. Bench
runs are named by their plusargs in design.json.

Findings R13 to R17 came from a second reading of the plan once the base
design was built. Each was turned into a directed bench case and run on the
design as it stood. R14 passed there and the design was left alone. The
others held. R13, R15 and R16 were fixed in the RTL. R17 left the requester
waiting for ever and was fixed in the ring protocol, with no RTL change.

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
   * - R13
     - The L2 has used all four fill credits and the beats are in the
       cache's fill path when the core alone is reset. The queue is cleared
       and their credits never return, while the L2, which does not see the
       reset, still holds none. The first miss after the reset is never
       filled and the lockstep stops every bank.
     - serious
     - The fill path, its credit return and the owed-beat count run through
       a core reset and are reset only at power-up. Every beat returns a
       credit, also during the reset.
     - bench ``test=reset`` case C1 (five resets); ``miss_fill.m``
   * - R14
     - Lookup C for block Y reads the tags, is held in L1 behind lookup B,
       which waits for a miss entry, while A's allocation of X to Y's way
       is written. C then compares stale tags and returns X's texels.
     - none
     - Already handled: a held pass keeps its match bits and folds the
       pending tag write into them (R1). C misses and returns Y's texels.
     - bench ``test=miss`` case C2 (two variants, in every bank, with the
       descriptor of each miss checked)
   * - R15
     - A border texel request is accepted, waits behind a miss, and a ring
       write changes its border color before it pops. It returns the new
       color although it was accepted before the write.
     - moderate
     - A border write holds ``req_ready`` low until every footprint accepted
       before it has popped its last pass, then writes.
     - bench ``test=border`` case C3; ``test=ring``
   * - R16
     - Two core resets within one L2 latency bring the one-bit epoch back to
       its old value. A new miss takes the id of a miss from before the
       resets, and the old beats fill it with another block.
     - serious
     - After a core reset no miss is sent and every beat is dropped until
       the L2 has sent every beat that it owes. The epoch stays as a second
       check.
     - bench ``test=reset`` case C4; ``miss_fill.m`` and its copy without
       the drain
   * - R17
     - The ring node alone is reset after it has taken a descriptor write
       and before its response has gone out. The requester gets neither a
       response nor a retry and cannot tell whether the write took place.
     - moderate
     - A ring reset cancels the node's access. The requester repeats any
       request unanswered within 1,024 ``ring_clk`` cycles, and every
       register access is safe to repeat (doc/interface.rst, Register
       ring).
     - bench ``test=reset`` case C5 (two variants)

Closure of the base revision
----------------------------

A review of the base revision's first sign-off runs found five faults of
the layout and the flow, not of the plan. Each was fixed at its cause and
is covered by the runs of record 008.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - At FF the banks' registers lay 23 to 28 ps after the top's (6 to 8
       ps at SS), because the branch to the bank pins was mostly wire and
       scaled from SS to FF by 1.50 against 1.65 to 1.69 for the trees it
       was balanced against. Flat timing failed hold at FF on 193 output
       ports by up to 12.2 ps, and every path between a bank and the top
       carried the derate of two whole trees.
     - serious
     - One trunk from ``clk`` feeds both sides from a tap under the banks.
       The register tree's delay behind the tap is made of the tree's own
       buffers. The balance is set and checked at SS and FF together, on
       the global routes and on the extracted wires.
     - runs/008; ``make flat-timing``
   * - F2
     - The top's static drop on VSS was 2.22% against its 2.0% share, at
       the border SRAM in the strip's south-west corner, 40 um below the
       first row of VSS bumps. With the bank's share the rail reached 2.62%
       against the specification's 2.5%.
     - serious
     - M8 and M9, which carry power alone, stand at 6.25 um instead of
       12.5. The two 128x64 memories get dense M5 straps of their own over
       their M4 supply pins. The bumps are unchanged.
     - runs/008, sign-off ``ir`` of both levels
   * - F3
     - The bank carried 2,816 hold buffers in 25,940 cells, placed on the
       clock tree's estimated wires, which read hold about 40 ps worse
       than routed at the data memories' write pins.
     - moderate
     - Hold is repaired on the global routes only. The eco stage screens
       every hold buffer on the routed wires, shift paths included, keeps
       those that repeat a long wire, and repairs hold on the routed wires
       where the margin is short.
     - runs/008, ``make hold-buffers-tex_bank``
   * - F4
     - The README's table of targets lacked port budgets, the ring and scan
       clocks, scan and clock gating, pin sides, routing layers, the drop
       per rail at each level and the whole cache's cell count.
     - low
     - The table gives each target with its figure, run and commit.
     - README
   * - F5
     - The top had never passed one whole sign-off run, nor the project one
       clean ``make signoff``.
     - serious
     - One ``make signoff`` from a fresh clone with an empty build folder
       rebuilds both levels and signs them off. Clean run 4 (commit 1cdd358)
       gave SIGNOFF PASS at both levels with every own check passing.
     - runs/008

Final revision
--------------

The plan of the final revision's fill bypass was reviewed in the same way
before its RTL was written, as findings R18 and R19. Both were fixed in the specification's
section on the final revision and in doc/interface.rst.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A line is written at the edge at which its second beat arrives, on a
       bypassed pop, while ``ret_ready`` is low or in the head's first
       cycle. The beat sets its present bit at the edge that frees the entry,
       and the plan left both bits open after it. An entry that kept a
       present bit into its next allocation would refuse that miss's beat
       and write its line with the old data.
     - moderate
     - The free clears only the valid bit, and a free entry takes no beat.
       The allocation clears both present bits at the edge at which it sets
       the valid bit.
     - bench ``test=miss`` case ``bypass_reuse``; pipeline model
       ``bank_pipeline_final.m`` and its bad input that keeps the present
       bits at the allocation
   * - R19
     - The estimate of 1,172 cells a bank (5.8%) is below the requirements'
       about 8%, and the placed bank would sit near 53% against the 55% set
       for the final.
     - low
     - No logic is added to reach a size. The 55% is a bound that the
       final's placement is measured and reported against. Synthesis gives
       21,837 cells against the base's 20,277 (7.7% more) and 157 um2 more
       cell area, about 53.1% once placed. With the word select of record
       010 it gives 21,559 cells, and the placed bank holds 24,317 cells
       (7.7% over the base's placed bank) at 53.3%.
     - synthesis of the final bank (``make synth-bank-final``); the final's
       placement and its floorplan check

Clock budget of release 1.1
---------------------------

The clock budget (doc/spec.rst, Clocking) was reviewed in the same way, with
only the requirements and that section to hand, as findings C1 to C5. The
review ran while the first trial trees of the bank were built. The section and
the flow were fixed from its findings before the runs that release 1.1
records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Both branches below the tap are 305 ps at SS, but the budget scaled
       every part to FF by one ratio. A bank branch of long wires that keeps
       0.69 of its SS delay against a top branch of short stages that keeps
       0.60 lands 27 ps apart at FF, against the 10 ps bound, and a
       top-to-bank path then needs 56 ps of hold.
     - serious
     - The FF figures are each part's own. Both branches are built of the
       same SLVT buffers, the tap drives the pair buffers directly so that
       the register side needs half the delay, the delay buffers stand apart
       along the strip so that part of their delay is wire, and the flow
       stops where a bank lands more than 10 ps off the top registers' mean
       at either corner. The first top run showed the fault: 23 ps between
       the corners with the old branch.
     - the top's clock reports at the clock tree, global route and final
       stages (runs/012). In clean run 11 the final top's corners lay
       15 ps apart and its global-route stage stopped on the bound; with the
       balance of commit fd2fbb2, which tunes the sizes at each length of
       the delay chain, clean run 12 routed both tops with their banks
       within 6.6 ps of the mean at SS and FF
   * - C2
     - The memories' lead counted from the registers' mean. A write register
       15 ps below the mean under another level-4 buffer leaves a lead of
       10 ps at FF, and its path then needs 56 ps from its clock to the
       memory pin.
     - serious
     - Each memory's clock leads the mean of the registers that drive its
       inputs, not the mean of all registers.
     - hold buffers at the memories' write pins in the run record
       (runs/012)
   * - C3
     - A line-buffer gate drives 256 registers over 135 um of the center
       channel. Its level-2 stage reaches 77 um, not 40, and its clock pin
       arrives two stages before its registers, which the enable path loses
       and the budget left out.
     - serious
     - The gate moves to the middle of what it drives, so its own levels
       cover 135 um with the same reaches as the rest. The section gives the
       enable paths' loss. The gates were not copied, since the enables keep
       their slack at one gate each.
     - setup of the gates' enable pins in the run record (runs/012)
   * - C4
     - A scan link from the top into a bank shares only the trunk, and one
       from the ring clock's registers to ``clk`` registers shares nothing,
       so each needs far more hold than the 7 ps that the section gave.
     - none
     - No such link exists. A chain never mixes clock domains and stays in
       its level, and the links through the scan ports are port paths. The
       section says so.
     - the chains' lists and the scan flush of each level; shift-mode hold
       in the sign-off
   * - C5
     - The insertion was bounded only at SS, yet the chip must deliver
       ``clk`` early by it at every corner and in each revision. The table
       also charged a port path twice the variation of the block's own
       clock path.
     - moderate
     - The insertion is a figure of each revision's layout at SS and FF,
       given in doc/integration.rst and carried by the views. The table
       gives the block's side of a port path alone.
     - doc/integration.rst, Clocks; the sign-off's port budgets
