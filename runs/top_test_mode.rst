Top placement and the test_mode input
=====================================

The first placement of the top with eight slice instances, from the slice's
placed abstract, stopped at the gate after global placement. Sixteen outputs
were unconstrained:

::

    check failed: check_setup: Warning: There are 16 unconstrained endpoints.
    check failed: check_setup: scan_out[0]
    ...
    [ERROR FLW-0920] 17 placement checks failed

The slices tie their chain outputs low until scan insertion, so their timing
views have no arc to ``scan_out`` and the top ports that they drove had no
path from a clock. The top now ties all 20 ``scan_out`` ports until the chains
are stitched, as it already did for its own four chains.

A run that reported the gate instead of stopping on it went on through
detailed placement, and its timing at SS was far from the period:

::

    wns max -1128.31
    Startpoint: test_mode (input port clocked by clk)
    Endpoint: registers/dwell[6]$_SDFFE_PP1P_
    ...  -438.0   slack (VIOLATED)

Every worst path started at ``test_mode``. The flow's timing mode left both
test controls free so that shift paths get hold repair, and ``test_mode`` then
drove the reset bypass muxes of both synchronizers and so the reset of every
register, through 470 ps of input delay and a tree of buffers. ``test_mode`` is
static in both sign-off modes, 0 in ``func`` and 1 in ``shift``, so the flow now
holds it at its functional value and leaves ``scan_en`` free. On the same
database with ``test_mode`` held, every group met.

==================================  ===============  ===================
Figure at SS after placement        test_mode free   test_mode held at 0
==================================  ===============  ===================
WNS, ``clk``                        -438 ps          +17 ps
WNS, ``lnk_clk``                    -1,128 ps        +706 ps
TNS                                 -196,717 ps      0
==================================  ===============  ===================

The +17 ps is the half-cycle path into the latch of a discrete clock gate,
which the next placement, with the kit's ICG cell in the wrapper, removed.
