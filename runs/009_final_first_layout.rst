Final revision, first layout
============================

The final revision's RTL (eco/final_rtl.patch) was laid out on the base's
frozen floorplan with ``make route-bank-final route-top-final`` at commit
8145122's base flow and the final flow of f119dce, with four threads in a
separate build folder. The start stage reads the final netlist and takes
outline, rows, tracks, pins, macros, taps and supply wiring from the base's
``power.def``. From global placement on the base's stage scripts and
settings ran unchanged. A second run from a clean folder gave byte-identical
final DEFs at both levels.

Checks of the frozen floorplan
------------------------------

``signoff run --only frozen,placement,grid`` on both final configurations,
and ``make grid-check-final``::

    bank   frozen 4/4 (0 changes)  placement 4/4  grid 7/7
    top    frozen 8/8              placement 4/4  grid 7/7   cells_removed=0 cells_moved=0
    grid_check  bank PASS, 55,924 supply shapes on M1 to M5
    grid_check  top  PASS, 116,897 supply shapes on M1 to M7

The top's frozen table also holds V7 to M9, which carry supply alone. No
layer of the bank does: a table with M1 failed on 27,768 signal vias. The
bad case of the grid check (one M5 strap moved by 0.144 um) fails with "1
supply shapes are missing and 1 are new".

Size and timing
---------------

====================================  ==============  ==============
Bank                                  Base            Final
====================================  ==============  ==============
Cells, synthesized                    20,277          21,837 (+7.7%)
Cells, detail placement               22,578          24,745 (+9.6%)
Cells, routed                         24,097          26,748 (+11.0%)
Utilization, detail placement         51.0%           53.1%
Setup SS / hold FF, routed (flow)     -33.7 / +6.5    -44.7 / +6.5
====================================  ==============  ==============

The bank's flow figures fail on output ports against their budgets in
both revisions, where the router's timer reads about 30 ps worse than the
sign-off (record 006); the sign-off passes the base bank at +6.1 ps.

The final top routed at -58.6 ps setup at SS (71 ends, TNS -1,117 ps),
+20.8 ps hold at SS and +11.8 ps at FF. Every failing end lies on the fill
bus into the banks (``u_bank3/fill_entry[3]``, ``u_bank0/fill_data``).
The final bank's slow view asks for ``fill_data`` 190 to 205 ps before its
clock, against -27 to +90 ps in the base view: the bypass takes the fill
inputs through the beat multiplexer to the texel select and the data SRAMs'
write pins inside the bank, so the bus from the top's fan-out registers
must arrive much earlier.

Not run: the final's whole sign-off, equivalence, scan flush and views of
the top, and the hand-off. The path of the fill inputs inside the final bank, and the
fill bus that feeds it at the top, are the next work.
