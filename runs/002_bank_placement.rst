Bank placement
==============

The bank was taken through synthesis, scan flop swap, floorplan, macro and
pin placement, power grid, global and detailed placement by ``make
place-bank``, with timing at SS from estimated placement wires and an ideal
clock (5% derates, 25 ps setup uncertainty, scan flops and clock gates in).

First run: 8 entries on the first outline
-----------------------------------------

With ``MISS_ENTRIES`` at 8 and the first outline of 72.0 x 205.7 um the bank
placed at 39.7% utilization, 16,931 cells. Timing was met at global
placement and missed by 0.4 ps at detailed placement, on one-gate output
paths against the 100 ps budget::

    -0.4 1 u_miss_entries.miss_desc[2]$_DFFE_PP_/QN miss_desc[2]
     0.1 1 u_miss_entries.miss_set[1]$_DFFE_PP_/QN miss_set[1]

The worst register paths had 71 to 82 ps of slack at logic depths of 16 to
18 (``u_tags.l2_set`` to the pseudo-LRU and valid bits). 758 nets crossed the
center channel's south mouth, against 1,778 vertical tracks on M3 and M5
(43%), well inside the review's concern (R4).

Second run: 13 entries, outline widened
---------------------------------------

After ``MISS_ENTRIES`` was set to 13 (record 001) the bank placed at 55.3% on
the 72.0 um outline, over the 55% that the final revision may reach, and the
floorplan check failed. The outline was widened to 75.6 um, which puts the
base at 51% and leaves the final revision's 8% inside 55%. The center
channel grew with it.

========================  ============  ============
Figure                    Global place  Detail place
========================  ============  ============
Cells (without taps)      22,386        22,510
Cell area (um2)           4,666         4,671
Utilization               50.8%         50.9%
SLVT share of cells       3.8%          3.8%
WNS / TNS (ps)            0 / 0         0 / 0
Worst setup slack (ps)    +0.5          +0.2
Worst hold, ideal (ps)    +20.7         +20.6
========================  ============  ============

At detailed placement 787 nets cross the center channel's south mouth
(a 40.2 um cut at y = 37.2 um) against 1,951 vertical tracks (M3 1,115, M5
836), so the mouth runs at 40% of its tracks. By layer of their global
routes: M3 484, M5 338, M2 134, M1 105, M4 57. Global routing after global
placement reported one congested cell, over the east data SRAM's edge.

The same figures came out of a clean checkout's CI run, to the cell and the
picosecond, so the flow repeats at its pinned thread count.

The outline is not final: it is fixed at RTL freeze from the synthesized
area.

Not checked here: clock tree, routing, parasitics from extraction, hold
after the tree, and the scan chains (flops are swapped, chains are not yet
stitched).
