First placement of both levels
==============================

Both levels were placed at full size, the slice from commit c3885bd and the
top from commits fb2fb9f and 7ec7de5 with eight copies of that slice's placed
abstract.
Timing is setup at SS with 5% OCV and 28 ps of uncertainty on ideal clocks,
with the flow's ``test_mode`` held at 0. Scan flops are not in yet.

Slice
-----

The slice met the period with 153 ps to spare. Its five worst paths are the
first multiply stage of ``interp_fir``:

::

    Startpoint: point[3].rom/out_samples[20]$_DFF_P_
    Endpoint: point[3].fir/low[2][12]$_DFF_P_
                                 744.5   data arrival time
                                 897.1   data required time
                                 152.6   slack (MET)

The update loop, from a result register through the forwarding select, the
increment and the saturation back to a result register, arrives at 324 ps
and has 572 ps of slack, so the one-cycle loop has far more room than the
350 ps estimate assumed. The macro write enable has 533 ps, above the 150 ps
that the saturation-stop change needs. The slice's outputs to the top have
199 ps against their half-cycle budget.

The placed slice holds 27,224 cells, 2,002 of them tap cells, at 50.3%
utilization of its 55 x 205 um outline, and 23.3% of its cells are SLVT. The
floorplan check passes all eight of its checks. The picture
(``pictures/eye_slice_placed.png``) shows the lanes of points 2 and 3 pulled
toward the south strip, so the upper west part of the column between the
macros is sparse. That costs no timing now.

Top
---

The first top placement met every path group but the clock-gating check of
the discrete clock gates in the readout FIFO, which missed by 8.9 ps:

::

    wns max -8.94
    tns max -62.51
    buffer/slot[13].gate/_2_/B (AND2x2_ASAP7_75t_SL)  913.00  921.94   -8.94 (VIOLATED)

The ``clock_gate`` wrapper's model is a latch open while ``clk`` is low and an
AND gate, and synthesis built exactly that. The latch's input borrows up to the
rising edge, and the AND gate's gating check then had nothing left. The top's
synthesis now takes a view of the wrapper that instantiates the kit's ICG
cell, which holds that loop inside the cell (commit 7ec7de5). Placed again,
every path group meets:

::

    wns max 0.00
    tns max 0.00
    buffer/slot[9].gate/gate/SE (ICGx1_ASAP7_75t_L)  856.45  826.15   30.30 (MET)

The worst path is now ``scan_en`` to the ICG test enables, which the flow
leaves free, with 30 ps to spare. The ``lnk_clk`` paths have 679 ps.

The top holds 40,698 cells, 4,892 of them tap cells and 3,509 repair buffers,
against 38,400 from synthesis. The picture is
``pictures/skomer_eye_placed.png``.

==============================  =========  =================  ===============
Figure after placement          slice      top, latch gates   top, ICG cells
==============================  =========  =================  ===============
WNS at SS                       +153 ps    -8.9 ps            +30 ps
TNS at SS                       0          -62.5 ps           0
placed cells                    27,224     40,925             40,698
standard-cell area              3,274 um2  4,994 um2          4,972 um2
==============================  =========  =================  ===============

Hold, the clock trees, routing and everything after them were not run.
