Runs
====

Each row is one run of the flow. Slacks are at SS from estimated placement
wires with ideal clocks. Overflow is the global router's count of congested
cells. No run has reached detailed routing, so there is no DRC count yet.
Area is the placed standard-cell area without taps, except for record 001,
which gives the synthesized area with the macros.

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
