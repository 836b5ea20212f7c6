Runs
====

Each row is one run that decided something. Timing is setup at SS with 5%
OCV and 28 ps of uncertainty. Up to placement the clocks are ideal, after the
tree they are propagated, and a routed row is sign-off's figure from extracted
parasitics. Area is the cell area, with the macros where the row says so.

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
   * - slice, scan flops in
     - 4a972f6
     - placement
     - +123 ps
     - 0
     - not run
     - not run
     - not run
     - 5,767 um2
     - Scan insertion and the slice's clock tree
   * - top, scan flops in
     - f0136ab
     - placement
     - +50 ps
     - 0
     - not run
     - not run
     - not run
     - 5,552 um2 of cells
     - Scan insertion and the slice's clock tree
   * - slice, register files on BUFx12
     - f049013
     - routing
     - met
     - 0
     - -1.4 ps at FF
     - 0
     - 0
     - 3,583 um2 of cells
     - First full pass
   * - slice, register files on BUFx4
     - 252b268
     - routing, sign-off
     - met
     - 0
     - met
     - 0
     - 0
     - 3,640 um2 of cells
     - First full pass
   * - top
     - 252b268
     - detailed routing
     - +30.6 ps after the tree
     - 0
     - +7.5 ps after the tree
     - 0
     - 0 after 26 passes
     - 6,102 um2 of cells
     - First full pass
   * - top, final stage and sign-off
     - 5157abb
     - GDS, sign-off
     - +5.0 ps
     - 0
     - -11.0 ps at one input
     - 0
     - 3 grid rules
     - 5,959 um2 of cells
     - First full pass
   * - slice, rebuilt grid
     - f8837b9
     - GDS, sign-off
     - +102.2 ps
     - 0
     - +9.7 ps at FF
     - 0
     - 0
     - 3,766 um2 of cells
     - Closure of the base revision
   * - top, new grid and hold margins
     - f8837b9
     - GDS, sign-off
     - +6.0 ps
     - 0
     - +3.1 ps at FF
     - 0
     - 0 after 6 passes
     - 6,078 um2 of cells
     - Closure of the base revision
   * - top, routed-database repair of touched nets only
     - 5cf9f83
     - detailed routing, crashed
     - +18.6 ps by estimate
     - 0
     - not run
     - 0
     - 1.83 million after one pass
     - not measured
     - Top slew on long select nets
   * - top, slew repair after global routing, from an empty build
     - 488836b
     - GDS, sign-off
     - +23.7 ps
     - 0
     - +2.7 ps at FF
     - 0
     - 0 after 47 passes
     - 6,200 um2 of cells
     - Top slew on long select nets
   * - slice of revision stop
     - 488836b
     - GDS, sign-off
     - +105.8 ps
     - 0
     - +9.5 ps at FF
     - 0
     - 0 after 7 passes
     - 3,772 um2 of cells
     - Saturation stop ECO
   * - top of revision stop
     - e3f542f
     - GDS, sign-off
     - +0.2 ps
     - 0
     - +1.4 ps at FF
     - 0
     - 0 after 47 passes
     - 6,201 um2 of cells
     - Saturation stop ECO
   * - top of revision stop, reset tap and new nets judged first, trial on the previous build, six threads
     - 19bd02c
     - GDS, sign-off of electrical, slack and frozen
     - +22.0 ps
     - 0
     - +3.9 ps at FF
     - 0
     - 0 after 49 passes
     - not measured
     - Saturation stop ECO
   * - slice, one make signoff from an empty build
     - 19bd02c
     - GDS, sign-off
     - +102.2 ps
     - 0
     - +9.7 ps at FF
     - 0
     - 0
     - 3,766 um2 of cells
     - Saturation stop ECO
   * - top, one make signoff from an empty build
     - 19bd02c
     - GDS, sign-off
     - +23.7 ps
     - 0
     - +2.7 ps at FF
     - 0
     - 0 after 47 passes
     - 6,200 um2 of cells
     - Saturation stop ECO
   * - slice of revision stop, one make signoff from an empty build
     - 19bd02c
     - GDS, sign-off
     - +105.8 ps
     - 0
     - +9.5 ps at FF
     - 0
     - 0 after 7 passes
     - 3,772 um2 of cells
     - Saturation stop ECO
   * - top of revision stop, flags buffered, one make signoff from an empty build
     - 0d8b351
     - GDS, sign-off
     - +19.1 ps
     - 0
     - +2.5 ps at FF
     - 0
     - 0 after 49 passes
     - 6,203 um2 of cells
     - Saturation stop ECO
   * - slice, release 1.1 base with spares and kept flags, built stage by stage
     - 4cfc595
     - GDS, sign-off
     - +73.5 ps
     - 0
     - +11.8 ps at FF
     - 0
     - 0
     - 3,792 um2 of cells
     - Metal-only stop ECO
   * - slice of revision stop, release 1.1, metal-only change
     - d6fbc63
     - GDS, sign-off
     - +73.5 ps
     - 0
     - +11.9 ps at FF
     - 0
     - 0 after 2 rounds, 37 nets
     - 3,792 um2 of cells
     - Metal-only stop ECO
   * - top, release 1.1 base, first layout
     - 4cfc595
     - GDS, sign-off
     - not recorded
     - 0
     - -8.2 ps at FF on 41 scan endpoints
     - 0
     - 0
     - not recorded
     - Metal-only stop ECO
   * - slice, mended sweep reads, base
     - 8a612c3
     - GDS, sign-off
     - +77.2 ps
     - 0
     - +8.3 ps at FF
     - 0
     - 0
     - 3,800 um2 of cells
     - Sweep reads among updates
   * - slice of revision stop, mended sweep reads, metal-only change
     - 8a612c3
     - GDS, sign-off
     - +77.2 ps
     - 0
     - +8.3 ps at FF
     - 0
     - 0 after 1 round, 36 nets
     - 3,800 um2 of cells
     - Sweep reads among updates
   * - top, mended sweep reads, routed before the repair
     - 8a612c3
     - detailed route
     - -54.6 ps in the flow
     - not recorded
     - -12.3 ps in the flow
     - 0
     - 0
     - not recorded
     - Sweep reads among updates
   * - top, mended sweep reads, first round of the mended routed repair
     - d42f320
     - GDS, sign-off of lvs, routing, slack, electrical and clocks
     - -4.8 ps
     - -9.2 ps
     - +1.9 ps at FF
     - 0
     - 0
     - not recorded
     - Sweep reads among updates
   * - top, mended sweep reads, second and third rounds
     - 459fd7c
     - GDS, sign-off
     - +27.2 ps
     - 0
     - +1.4 ps at FF
     - 0
     - 0
     - 6,208 um2 of cells
     - Sweep reads among updates
   * - top of revision stop, mended sweep reads, metal-only change
     - 459fd7c
     - GDS, sign-off, failed on slew
     - +19.2 ps
     - 0
     - +1.4 ps at FF
     - 0
     - 0 after 2 rounds, 41 nets
     - 6,208 um2 of cells
     - Sweep reads among updates
   * - top of revision stop, change buffered from spares
     - ffce055
     - GDS, sign-off cut off by the machine's stop
     - +16.8 ps in the flow
     - not read
     - +1.7 ps in the flow
     - 0
     - 0 after routing, 48 nets
     - not read
     - Sweep reads among updates
   * - top, build from empty, three repair rounds
     - c6d8ff0
     - GDS, sign-off
     - +27.2 ps
     - 0
     - +1.4 ps at FF
     - 0
     - 0
     - 6,208 um2 of cells
     - Sweep reads among updates
   * - top of revision stop, buffered change, build from empty
     - c6d8ff0
     - GDS, sign-off, failed on slew
     - +16.8 ps
     - 0
     - +1.5 ps at FF
     - 0
     - not read
     - 6,208 um2 of cells
     - Sweep reads among updates
   * - slice of revision stop, forwarding of written values, stop register in each bank
     - 900c121
     - GDS, sign-off
     - +61.3 ps
     - 0
     - +8.0 ps at FF
     - 0
     - 0, 102 nets routed again
     - 3,800 um2 of cells
     - Sweep reads under the stop
   * - top of revision stop, second buffer on three spine branches
     - 900c121
     - GDS, sign-off
     - +14.3 ps
     - 0
     - +1.4 ps at FF
     - 0
     - 0, 53 nets routed again
     - 6,208 um2 of cells
     - Sweep reads under the stop
