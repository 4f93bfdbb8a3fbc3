Bank sizing by MISS_ENTRIES
===========================

The bank was synthesized by ``make synth-bank`` (slow corner, LVT first,
909 ps, registers kept) at commit 8f9619c, with ``MISS_ENTRIES`` changed in a
copy of the RTL for each point. The count is the synthesized netlist's cells,
macros and clock gates included, before the scan swap and placement.

=============  ======  =========  ================  =========================
MISS_ENTRIES   Cells   Registers  Area (um2)        Cell area less macros
=============  ======  =========  ================  =========================
8              14,970  6,198      8,783             2,580
12             19,111  8,438      9,635             3,432
13             20,277  8,998      9,864             3,661
14             20,932  9,558      10,059            3,856
16             23,590  10,678     10,544            4,341
=============  ======  =========  ================  =========================

Each entry adds about 1,150 cells, most of them the 512 flops of its line
buffer and their write multiplexers. 13 entries come nearest the 20,000 cells
that the requirements estimate for a bank (277 over, against 889 under at
12), so ``MISS_ENTRIES`` is set to 13. Miss bandwidth follows: a bank can have
13 misses outstanding.

At 13 entries the synthesized cell area is 3,661 um2. In the first outline of
72 x 205.7 um, with 8,557 um2 free beside the macros, that is 43% before
placement buffering, scan flops and repair, which added about 30% to the
cell area at 8 entries (2,580 to 3,353 um2). The placed bank should therefore
land near the plan's 51% for the base revision. The outline is fixed at RTL
freeze from the synthesized area.

Not run at each point: placement and timing. The layout estimate of synthesis
missed the clock by 118 to 260 ps at every point, on unbuffered fanout that
placement repair removed at 8 entries (see the placement record).
