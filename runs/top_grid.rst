Top power grid
==============

The first routed top was open on static drop and on grid DRC at sign-off.

::

    ir: VSS 5.21% at (145.0, 31.3), VDD 2.91% at (455.6, 136.4), limit 2%
    drc: M6.W.2 220, M7.W.2 196, V8.S.1-2 34,223 in 255 of 1,275 windows

The grid had M8 and M9 pairs every 20 um and joined them to the M5 straps and
to the slices' M6 pins by stacked vias. Three faults came from that. A stack
from M5 to M8 leaves M6 and M7 pads as wide as the 1.6 um strap above, over
the deck's 0.64 um maximum. The slices' M6 to M9 stacks took the 0.078 um cut
pitch meant for V6 on V8 too. The VSS M8 strap over the south strip had no
stack at all, since its M6 level would have shorted the VDD M6 strap under it.

The VDD figure showed a fourth. Both sign-off and the flow's own analysis take
each slice's current at the pin node nearest its centre, at y = 136.44 um, so
what counts is how well that one point is fed. With M8 and M9 pairs every
20 um the centre of slice7 was up to 10 um of M6 away from the nearest stack.

The new grid adds M7 straps over the whole die, pairs every 2.7 um, half the
slices' M6 pitch. Every M6 strap, the top's and the slices' pins alike, now
meets M7 every 2.7 um, M7 meets M8, and M8 meets M9, so no stack skips a
layer and every M8 strap is joined down. M8 and M9 pairs come every 10.8 um.
The top routes no signal on M7 (0.01% of its tracks at global route), so the
straps cost no routing.

Each step was judged on the top's floorplan. The drop is the flow's analysis
with each slice drawing its own run's 86.2 mW at its centre and the top fed
over its M9 straps, at the slow corner's 0.63 V. It leaves out the top's own
cells, which are not placed yet, and reads the old grid's slice-centre drop
about a quarter higher than sign-off did. The DRC is the kit's deck on a
140 x 250 um window of M5 to M9 with two slices, the south strip and the west
strip, counting only the rules that sign-off judges.

================================  ==========  ==========  ===============
Grid                              VDD drop    VSS drop    Judged markers
================================  ==========  ==========  ===============
M5 to M8 stacks, mesh 20 um       3.59%       3.26%       835
M7 every 10.8 um, mesh 21.6 um    3.62%       3.65%       not run
M7 every 2.7 um, mesh 21.6 um     2.18%       2.21%       not run
M7 every 2.7 um, mesh 10.8 um     1.13%       1.20%       0
================================  ==========  ==========  ===============

The old grid's 835 markers in the window were M6.W.2 117, M7.W.2 456 and
V8.S.1-2 262. The new grid leaves only markers of rules that stock blocks
break too (via arrays under wide straps, and wide-metal spacing on M8 and
M9), which sign-off counts but does not judge. The M6 to M7 vias use a cut
pitch of 0.34 by 0.08 um and the M8 to M9 vias 0.114 um, as the deck's via
spacing needs. pdngen leaves no via where an M7 strap overlaps the edge of a
slice's M6 pin by 16 nm (38 warnings, PDN-0110), which costs nothing.
