Runs
====

Each row is one run of the flow. Slacks are at SS from estimated placement
wires with ideal clocks. Overflow is the global router's count of congested
cells. DRC counts are the router's violations after detailed routing.
Area is the standard-cell area without taps or fill, except for record 001,
which gives the synthesized area with the macros. Hold is with ideal clocks
before a clock tree, and the sign-off's figure at FF after it. Overflow is
zero where global routing ran, and n/a before it.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Run
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
     - Commit
   * - 001
     - tex_bank
     - sizing, 8 to 16 entries
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 8,783 to 10,544
     - 8f9619c
   * - 002
     - tex_bank
     - 8 entries, 72.0 um outline
     - detail place
     - -0.4
     - -0.4
     - +27.8
     - 0
     - n/a
     - 3,353
     - 2225964
   * - 002
     - tex_bank
     - 13 entries, 75.6 um outline
     - detail place
     - 0.0
     - 0.0
     - +20.6
     - 0
     - n/a
     - 4,671
     - see README
   * - 003
     - tex_l1
     - run 1, first floorplan
     - detail place
     - -122.9
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not committed
   * - 003
     - tex_l1
     - run 4, 13-entry bank view
     - detail place
     - -65.1
     - -146.9
     - -6.5
     - 0
     - n/a
     - 4,754
     - not committed
   * - 003
     - tex_l1
     - run 5, miss request slots
     - detail place
     - 0.0
     - 0.0
     - -6.5
     - 0
     - n/a
     - 4,837
     - see README
   * - 004
     - tex_bank
     - run 1, first routed layout
     - sign-off
     - +11.8
     - 0
     - +6.3
     - 0
     - 0
     - 4,919
     - a00d131
   * - 004
     - tex_bank
     - run 2, straps 2.7 um, input buffers
     - sign-off, partial
     - -10.7
     - n/a
     - pass
     - 0
     - 0
     - 5,029
     - a00d131
   * - 004
     - tex_bank
     - try 3, texel registers 10 ps early
     - sign-off, timing only
     - +7.4
     - 0
     - +5.9
     - 0
     - not run
     - 5,093
     - a00d131
   * - 005
     - tex_l1
     - 32 scan ports, 450 ps scan pins
     - detail place
     - -119.7
     - -784.9
     - +12.0
     - 0
     - n/a
     - 4,871
     - f95b43d
   * - 005
     - tex_l1
     - 32 scan ports, 100 ps scan pins
     - detail place
     - 0.0
     - 0.0
     - +11.9
     - 0
     - n/a
     - 4,867
     - f95b43d
