Skomer-EYE integration notes
============================

Skomer-EYE is delivered as one hard block, ``skomer_eye``, which contains eight
placed copies of the hardened partition ``eye_slice``. The block serves one
channel of the acquisition ASIC. Samples and UI records enter on the west edge,
the pass-through samples and the readout link leave on the east edge, and the
clock, the test controls and the scan chains use the south edge. These notes
give what the chip needs to place, connect, time and test the block. What is
seen at its ports cycle by cycle is stated in the Skomer-EYE interface
document, and the design itself in the Skomer-EYE plan.

Outline and layers
------------------

The block is 508 x 250 um, fixed at RTL freeze. Its width is the west strip of
15 um, eight slices of 55 um with seven channels of 4 um, and the east strip of
25 um. Its height is the spine of 35 um, the slices' 205 um and 10 um above
them. Each slice is 55 x 205 um.

The top routes signals on M1 to M7 and uses M8 and M9 for its supplies. Inside a
slice, signals stay on M1 to M6. The top's abstract obstructs each layer that
its layout uses over the area of its shapes, which is nearly the whole outline,
so the chip routes no wire across the block.

Pins
----

Every top pin lies on the die edge. Pins on the west and east edges are on the
horizontal layers M4 and M6 and stay within the lowest 60 um of their edge,
next to the spine. Pins on the south edge are on M5. The pin placer puts each
pin on a track inside its range, and the top's abstract gives the exact places.

=======  ======  =========================================================================  =====
Edge     Layer   Ports                                                                      Pins
=======  ======  =========================================================================  =====
west     M4, M6  ``rst_n``, ``smp_in_data[319:0]``, ``smp_in_valid``,                        522
                 ``rec_in_data[191:0]``, ``rec_in_valid[7:0]``
east     M4, M6  ``smp_out_data[319:0]``, ``smp_out_valid``, ``lnk_clk``, ``lnk_rst_n``,      390
                 ``lnk_data[63:0]``, ``lnk_valid``, ``lnk_last``, ``lnk_ready``
south    M5      ``clk``, at the middle of the edge                                          1
south    M5      ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``            42
=======  ======  =========================================================================  =====

The slices' pins are all on their own south edges, on M5, and face the spine.
The chip never connects to them.

Clocks and resets
-----------------

===========  =======  ==============  ==============  ========================================
Clock        Edge     Period, func    Period, shift   Note
===========  =======  ==============  ==============  ========================================
``clk``      south    941 ps          10 ns           core clock, all but the link side
``lnk_clk``  east     2.0 ns          10 ns           readout link, asynchronous to ``clk``
===========  =======  ==============  ==============  ========================================

Both clocks carry 28 ps of setup uncertainty and 8 ps of hold uncertainty in
the constraints. ``clk`` enters at the middle of the south edge, because its
tree runs west and east from there along the spine, and the chip's clock must
be brought to that pin.

``rst_n`` resets the core and ``lnk_rst_n`` the link side. Both are active low,
asserted asynchronously and released through a two-flop synchronizer in their
own clock domain. Each must stay low for at least 20 ns, which the Skomer-EYE
plan derives under Resets. The interface document states under Resets what
each reset alone does, and under Control states that the block spends 160
cycles clearing its counters after ``rst_n`` before it accepts a command. In
``func`` the path from each reset pin to its synchronizer is bounded by one
period of its clock and has no hold check.

Port budgets
------------

Port delays count from the mean clock arrival at the block's port registers,
which the SDC names by its reference pin. The clock latency inside the block
therefore lies between the chip's registers and those of the block, and the
timing models carry it. The chip's tree must clock its own registers near the
block's mean arrival, or the difference comes out of the budgets below. How the
plan divides each cycle between the two sides is derived in the Skomer-EYE
plan under Timing budgets.

.. list-table::
   :header-rows: 1
   :widths: 44 16 22 18

   * - Ports
     - Clock
     - Maximum delay
     - Minimum delay
   * - ``smp_in_*``, ``rec_in_*`` (inputs)
     - ``clk``
     - 420 ps
     - 0
   * - ``smp_out_*`` (outputs)
     - ``clk``
     - 470 ps
     - 0
   * - ``lnk_ready`` (input)
     - ``lnk_clk``
     - 900 ps
     - 0
   * - ``lnk_data``, ``lnk_valid``, ``lnk_last`` (outputs)
     - ``lnk_clk``
     - 900 ps
     - 0
   * - ``test_mode``, ``scan_en``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - half a period
     - 0
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``lnk_clk``
     - half a period
     - 0
   * - ``rst_n``, ``lnk_rst_n``, in ``shift`` only
     - own clock
     - half a period
     - 0

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives
10 fF in the constraints. A longer wire or a weaker driver on the chip comes
out of the budgets above.

With minimum delays of zero, the block's own hold repair covers inputs that
change right at the clock edge, counted from the same mean arrival.

Pass-through latency
--------------------

``smp_out_data`` and ``smp_out_valid`` equal ``smp_in_data`` and
``smp_in_valid`` of exactly 4 cycles of ``clk`` earlier, pin to pin. The latency
is the same for every word and in every control state. The specification allows
at most 5 cycles and requires it constant, because the acquisition memory's
trigger alignment depends on it. ``smp_out_valid`` is 0 from the port cycle
after the one in which ``rst_n`` falls, while the core is in reset and for the
4 cycles after it, as the interface document states under Pass-through.

Supplies and static drop
------------------------

The block has one supply net ``VDD`` and one ground net ``VSS``, with no
power domains. The top's supply pins are its M9 straps. The grid has straps
1.6 um wide on M8 (horizontal) and M9 (vertical), a VDD and a VSS strap in each
pair 0.4 um apart and the pairs every 10.8 um. M7 strap pairs every 2.7 um join
the M8 and M9 mesh to the M5 and M6 straps of the standard-cell areas and to the
slices' M6 supply pins. The run record Top power grid gives the reasons for
these pitches.

The specification allows 3% of static drop on each rail with 3 mW drawn by each
register file. That is shared out as 1.0% inside the slice and 2.0% in the top,
because the drops of the two levels add. The analysis feeds each net over its
M9 pins, so every M9 strap is held at the supply along its whole length. The
chip must therefore connect its supply to every M9 strap. Any drop in the chip's
own grid above M9, and any strap that is fed at a few points only, comes on top
of the 3%.

Test
----

The block has 20 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains
2i and 2i + 1 run through slice *i*. Chains 16 to 18 hold the top's ``clk``
registers and chain 19 its ``lnk_clk`` registers. Every chain stays within one
clock and has at most about 2,500 flops. The flops are stitched by location.
The kit's scan flop has only an inverted output, so each flop on a chain
inverts the data, and the netlist gives the order and the inversion of every
chain.

==============  =====================================================================
Control         Use
==============  =====================================================================
``test_mode``   static, 0 in functional operation and 1 in test
``scan_en``     1 to shift, 0 in functional operation
==============  =====================================================================

With ``test_mode`` at 1 the resets bypass their synchronizers and reach the
registers directly, so the tester controls them, and each side samples its
inputs from the first edge of its clock after its reset rises. The flops of the two reset
synchronizers are on no chain. Clock gates take ``scan_en`` on their test
enable, so they pass the clock while the chains shift. The constraints time two
modes, ``func`` and ``shift``. Shift runs both clocks at 10 ns with
``test_mode`` and ``scan_en`` at 1. A capture at the functional period with
``test_mode`` at 1 is not a mode of its own and is not timed.

Hand-off views
--------------

``make handoff`` builds the views of each revision from the final layouts of
both levels into ``build/handoff/REVISION``. ``REVISIONS`` names the revisions
(``base stop`` unless set), and the target fails on a revision whose results or
sign-off configuration are missing. Nothing built is committed.

================================  ==============================================================
File                              Content
================================  ==============================================================
``skomer_eye.gds``                the top's layout with the slices' layout merged in
``eye_slice.gds``                 the slice's layout
``eye_slice.lef``                 the slice's abstract
``skomer_eye.lef``                the top's abstract
``LEVEL_CORNER.lib``              timing model of a level at the slow, typical and fast corner
``LEVEL.v``                       the flow's final netlist, without supply pins
``LEVEL_power.v``                 the same cells with their supply pins
``LEVEL_CORNER.spef``             parasitics of a level at each corner
``LEVEL_MODE.sdc``                constraints of a level in the modes ``func`` and ``shift``
``MANIFEST``                      every file with its size in bytes and its SHA-256
================================  ==============================================================

The top's GDS is the flow's own, which merges the slice's GDS into the eight
instances. The hand-off checks that merge cell by cell. Every cell under
``eye_slice`` in the top's GDS must carry the same shapes and instances as in
the slice's own GDS, and ``eye_slice`` must be placed exactly eight times in the
top cell. The merge reads each standard cell from the kit and again from
inside the slice's GDS and keeps both copies of its shapes, so the check
compares distinct shapes and counts the repeats apart.

The timing models are written one corner a session from the final database
and its extracted parasitics, with the constraints of the flow's own mode.
That mode leaves ``scan_en`` free, so the models keep the scan inputs' checks,
and at the top it holds ``test_mode`` at 0. They are written without a driving cell on the
inputs, because the model would otherwise count that cell's delay into every
arc. Each model holds the clock latency inside its level and none from outside
it. The slice's models are the ones that the top was built and signed off
with.

The kit's extraction rules hold one process model, so the three SPEF files of a
level carry the same parasitics and differ only in their date line. The SDC files are written by the timer after it
has read the committed constraints of the mode on the final layout with the
clock tree built. They are in picoseconds and femtofarads. Port delays carry a
``-reference_pin``, the register clock pin nearest the mean clock arrival at the
slow corner.

Estimates
---------

The register files are the kit's ``fakeregfile_128x64``. The kit gives them one
Liberty view, at typical, which the flow and sign-off read at every corner with
a 10% derate in place of the 5% of other cells. Every timing figure of a path
into or out of a register file is therefore an estimate. That covers setup
and hold inside the slice and the flat timing of the whole block. The power and
static drop figures take 3 mW for each register file and are estimates as well.

The timing models at the slice's boundary do not pass through a register file,
because every slice port is registered, and the top's models see the slices
only through those. The kit gives the register files no layout. Their cells are
empty in both GDS files, so the chip team must merge the real macros' layout
into them, and the block's DRC and LVS see them as empty boxes.

Revision ``stop``
-----------------

Revision ``stop`` adds the common stop on saturation, as the interface
document states under Revision stop. Its views have the same names in
``build/handoff/stop``. The top's pins, outline, supply grid, clock trees and
macros are those of revision ``base``, so the chip connects both revisions in
the same way.

Each slice gains one input, ``ctl_stop``, and one output, ``upd_saturated``,
in the slot that its south edge reserves for them, from 34.1 to 36.3 um east of
its west edge. The top connects them inside the block. Software sees the stop
only as the status bit ``saturated`` in the sweep header, which revision
``base`` always sends as 0.

Spare cells
-----------

The base revision holds spare clusters for later changes of metal and vias
alone. Revision ``stop`` is made from them, and what it leaves stays free. Each
cluster holds 20 gates whose inputs are tied low to the cluster's tie cell,
``<cluster>_tie``, and two scan flops. The flops are clocked by the ungated
``clk``, sit in the scan chains with their scan enables on ``scan_en``, and
have their data inputs on the tie, so a change uses a flop by moving its data
input alone. A spare ``BUFx2``, ``spare_reset``, has its input on
``core_reset`` beside the reset's root driver at the top.

The tables give each cluster's lower left corner, its extent, its cells and how
many of them revision ``stop`` leaves free. ``make spares-report`` writes them
from the routed layouts of revision ``stop``, whose cells stand where the base
revision's do.

.. csv-table:: Spare clusters of the slice, in slice coordinates
   :file: spares_eye_slice.csv
   :header-rows: 1

The top's clusters stand in the spine 7 um below each slice's control pins,
in the west strip beside the input port registers, and in the east strip by
the packer and by the link's output registers.

.. csv-table:: Spare clusters of the top
   :file: spares_skomer_eye.csv
   :header-rows: 1

Measured results
----------------

The measured timing, skew, drop and chain lengths of each revision stand in the
README's table of targets, which names the run and the commit behind each.
