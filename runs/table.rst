Runs
====

Each row is one run that decided something. Timing is setup at SS with 5%
OCV and 28 ps of uncertainty, after placement with ideal clocks. Hold, overflow
and DRC need a clock tree and routing, which no run has reached yet. Area is
the placed cell area with the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - slice, TAPS 6
     - 235d4fb
     - placement
     - +144 ps
     - 0
     - not run
     - not run
     - not run
     - 6,509 um2
     - Slice size and TAPS
   * - slice, TAPS 4
     - 235d4fb
     - placement
     - +179 ps
     - 0
     - not run
     - not run
     - not run
     - 5,472 um2
     - Slice size and TAPS
   * - slice, TAPS 4 default
     - c3885bd
     - placement
     - +153 ps
     - 0
     - not run
     - not run
     - not run
     - 5,521 um2
     - First placement of both levels
   * - top, test_mode free
     - d661af4
     - placement
     - -1,128 ps
     - -196,717 ps
     - not run
     - not run
     - not run
     - not measured
     - Top placement and the test_mode input
   * - top, latch clock gates
     - fb2fb9f
     - placement
     - -8.9 ps
     - -62.5 ps
     - not run
     - not run
     - not run
     - 4,994 um2 of cells
     - First placement of both levels
   * - top, ICG clock gates
     - 7ec7de5
     - placement
     - +30 ps
     - 0
     - not run
     - not run
     - not run
     - 4,972 um2 of cells
     - First placement of both levels
