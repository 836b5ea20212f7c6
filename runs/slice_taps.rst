Slice size and TAPS
===================

The slice was synthesized at full size at several values of ``TAPS`` and placed
at two of them, to choose the value that brings the placed slice nearest the
planned 27,000 cells. Every run used the slice RTL of commit 235d4fb, the flow
settings of the same evening (hierarchical synthesis without ABC, LVT, RVT and
SLVT cells, the 55 x 205 um outline) and the slow corner with 5% OCV and 28 ps
of setup uncertainty. Clocks were ideal and no scan flops were in yet.

Synthesis grows by about 4,000 cells a tap, nearly all of it in the four
filters (``interp_fir`` was 5,289 cells at six taps, against 1,400 for a bank's
update loop). Placement adds about 1,100 repair buffers and 2,002 tap cells.

=====  ==============  ===============  ==============  ====================  ==============
TAPS   synthesized     placed, all      placed, taps    worst setup slack     utilization
                                        left out        after placement
=====  ==============  ===============  ==============  ====================  ==============
4      25,145          26,681           24,679          +179 ps               50%
5      29,122          not placed
6      34,030          35,216           33,214          +144 ps               60%
8      40,567          not placed
=====  ==============  ===============  ==============  ====================  ==============

Four taps give the placed count nearest 27,000 with the tap cells counted and
also without them, and five would be about 3,000 cells over. ``TAPS`` is
therefore 4 in both levels' RTL, and the slice is hardened with no parameter
override. Every bench run passes at four taps.

At six taps the worst path ran from a coefficient register through the first
multiply stage of ``interp_fir`` (761 ps of 905 ps required). At four taps it
is the same stage, 717 ps, and the update loop is not among the five worst
paths. The 50% utilization leaves room for the scan flops and the clock tree,
which add about 4 points on this design.

The placement picture is ``pictures/eye_slice_placed.png``. The lanes of points
2 and 3 are pulled south toward the shared tap select, so the upper west part of
the lane column is sparse. That costs no timing now and is left for the first
full pass.
