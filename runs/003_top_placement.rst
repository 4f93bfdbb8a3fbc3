Top placement
=============

The top was synthesized with the four banks as black boxes from the bank's
slow timing view (written from the placed bank, one corner a session), and
placed by ``make place-top``: 20,911 synthesized cells of which 9,464
registers, 23,552 placed cells, against the requirements' estimate of 18,000.
The die follows from the bank outline: 348.4 x 268.1 um (4 x 75.6 um banks,
three 10 um channels, margins, 1.3:1), with a 54 um strip.

Runs
----

=====  =====================================  =========  =========  =====================================
Run    Change                                 GP WNS     DP WNS     Worst path
=====  =====================================  =========  =========  =====================================
1      first floorplan, 43.2 um strip         -202.6     -122.9     bank miss_valid to every bank's miss_ready, depth 20
2      rows above the strip removed           -122.5     -122.9     same, and pass queue to border SRAM enable
3      setup repair after legalization        -137.0     -63.6      miss_valid to miss_ready, depth 15
4      bank view with 13 entries, 75.6 um     -189.9     -65.1      same path, depth 17
5      miss request slot per bank (RTL)       0.0        0.0        front end level offset, +87.4 ps
=====  =====================================  =========  =========  =====================================

Cause and fix
-------------

Runs 1 to 4 failed on one RTL path. The round-robin grant at the arbiter was
formed from all four banks' ``miss_valid`` and went back to every bank's
``miss_ready``, so a signal left bank 0, crossed up to 260 um of strip
through the arbiter and returned to bank 3 within one cycle::

    -65.1 17 u_bank0/miss_valid u_bank3/miss_ready
    -63.0 17 u_bank0/miss_valid u_bank0/miss_ready

Removing rows above the strip kept the top's cells from spreading up the
channels between the banks, and setup repair after legalization helped, but
the path stayed 63 ps short. The fix is in the RTL: each bank's request is
captured in a slot register of its own beside the arbiter, and the bank's
``miss_ready`` is the slot's empty flag, a flop. A bank can then send a miss
every second cycle, more than the fill port sustains. After the change::

    +148.7  2 u_miss.slot_valid[0] u_bank0/miss_ready
    +296.8  6 u_bank0/miss_valid u_miss.slot_tag
    +134.3    miss_ready u_miss.head_payload

The worst top paths at detailed placement are the front end's level offset
(+87.4 ps, depth 16), the reset synchronizer through the port gating to
``miss_valid`` (+89.6 ps) and the lockstep pop (+97.1 ps, from the pass
queue count to ``u_bank0/adv_pop``).

Congestion at the strip center
------------------------------

A vertical cut through the die's center from the south edge to the banks
(54 um) is crossed by 1,161 nets against 3,468 horizontal tracks (M2 1,500,
M4 1,125, M6 843), after detailed placement. Global routing reported 2
congested cells over bank 2 after global placement and none after detailed
placement. Review finding R6 asked for at least a 42 um strip; the strip is
54 um because the die height follows the wider bank.

Not checked here: clock tree (the top's tree must drive each bank's clock
pin early by the bank's insertion delay), routing, hold (-6.5 ps with ideal
clocks on inputs with a zero minimum delay, for hold repair after the tree),
shift and capture timing into the banks (their views are func only).
