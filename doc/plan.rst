Skomer-EYE plan
===============

Skomer-EYE accumulates the eye diagram of one channel of a serial-data
oscilloscope. Every core cycle it takes 32 ten-bit ADC samples and up to eight
unit-interval (UI) records from the clock-recovery neighbour. It resamples each
UI at four recovered-clock phases with a polyphase filter and counts each point
in a 16-bit saturating counter addressed by time bin and level. On command it
sweeps the counters, adds the eight slice copies and sends the eye, a crossing
histogram and a level histogram over a 64-bit valid/ready link. The raw samples
pass through to the east edge with a fixed latency of 4 cycles. The design is in
ASAP7 at 1.0625 GHz and is built with OpenROAD-flow-scripts and the project's
own Tcl hooks.

This plan is the specification of the design. What is seen at the ports, with
every field and timing rule that verification needs, is in the Skomer-EYE
interface document, and this plan refers to its sections rather than repeat
them.

Sizes and rates
---------------

The sample rate is 32 samples a cycle at 1.0625 GHz, which is 34 GS/s. At
8.5 Gb/s a UI is 34 / 8.5 = 4.0 samples long, so a 32-sample word holds eight
UIs, and at 8.0 Gb/s it holds 7.5. Eight record lanes therefore carry every UI
of the fastest rate, and the block must accept eight UIs every cycle without a
stall. Each UI gives four points, one in each of four banks of its slice, so a
slice makes four counter updates a cycle and the block 32.

A slice holds 32 time bins by 128 levels of 16-bit counters, which is
65,536 bits. That is exactly eight 128 x 64 macros. The bins of one bank are
the eight base phases of one point, and a macro word holds four of them, so
bank *k* is two macros (``macro = p[2]``, ``word = level``,
``lane = p[1:0]``).

==================================  ==================================================
Quantity                            Derivation
==================================  ==================================================
sum of eight slices                 8 x 65,535 = 524,280, 19 bits
level histogram bin                 at most 32 sums, below 2^25
crossing bin                        at most 128 sums, below 2^27
frame total                         4,096 sums, below 2^32
readout frame                       1 + 2,048 + 64 + 16 + 1 = 2,130 beats
sweep time at 500 MHz               2,130 x 2.0 ns = 4.26 us, about 4,530 core cycles
==================================  ==================================================

Levels
------

==============  ===============  ======  ===============================  =============================
Level           Module           Copies  Planned cells                    Macros
==============  ===============  ======  ===============================  =============================
top             ``skomer_eye``   1       38,400 of its own                none
partition       ``eye_slice``    8       27,000 each                      8 ``fakeregfile_128x64`` each
==============  ===============  ======  ===============================  =============================

The slice is hardened once and placed eight times as ``slice0`` (west) to
``slice7``. The filter size ``TAPS`` is a parameter of both levels. Six taps
were planned and four to eight are accepted. Four taps bring the placed slice
nearest 27,000 cells (26,681 with its tap cells, against 35,216 at six), so
``TAPS`` is 4, and the slice is hardened with no parameter override. The
top's ``TAPS`` must therefore equal the slice's, and the top's elaboration
stops at any other value.

The top was estimated at 18,000 cells of its own. Its first synthesis gave
38,400. The eight window cutters take 15,000 of them, because each holds two
stages of a 32-way select over ten-bit samples, and the sample spine takes
7,100. The spine has room for them, since its 35 x 510 um hold about 17,800 um2
and 38,400 cells of about 0.15 um2 fill a third of that.

Clocks and modes
----------------

=============  =============  ==========================  ===========================
Clock          Port           Period in ``func``          Used by
=============  =============  ==========================  ===========================
``clk``        ``clk``        941 ps                      all but the link side
``lnk_clk``    ``lnk_clk``    2.0 ns                      the FIFO's read side and the link
=============  =============  ==========================  ===========================

The two clocks are asynchronous. In the scan-shift mode ``shift`` both run at
10 ns with ``scan_en`` and ``test_mode`` at 1. In ``func`` both are 0 by case
analysis.

Data flow at the top
--------------------

Data flows west to east along a spine at the south edge of the die.
``smp_pipe`` registers the sample word and its valid bit at the west edge and
carries them east in four register stages, so ``smp_out_*`` follows
``smp_in_*`` by exactly 4 cycles. The stages stand about 160 um apart, and the
records travel with the samples.

``rec_decode`` separates command records from UI records and holds the control
state. ``cfg_regs`` holds the four registers. ``phase_seq`` steps the base
phase *p* and tags each UI with the *p* of its own cycle. The states, the
commands that each accepts, their exact timing and the rule for several
commands in one cycle are stated in the interface document under Records and
Control states. Register writes are accepted only in the stopped state, so every
point in flight is quantized and binned under the registers it was dispatched
with. The draining state of 32 cycles covers the longest path from a record
at the pins to its counter write, and the clearing state of 160 cycles covers
the reset pipeline, the slice's 128-cycle zeroing and the spine.

``win_cut`` stands under each slice and takes record lane *i* to slice *i*. With
``TAPS/2`` rounded down, a window starts up to ``TAPS/2 - 1`` samples before its
record's word and ends up to ``TAPS/2 + 5`` samples into the next word (one
more for odd ``TAPS``), so the records are delayed one
cycle against the samples. The cutter registers only the last ``TAPS/2 - 1``
samples of the previous word, takes the record's word and the next one from the
spine, and cuts a window of ``TAPS + 5`` samples with a 32-way select. The valid
bit of each word travels with it, and a UI whose window touches an invalid word
is rejected and counted. Lengths outside 3.5 to 5.0 samples are rejected too.

The window width follows from the point positions. With the start fraction
``f0`` at most 31 and ``(p + 8k) x L / 32`` at most 31 x 160 / 32 = 155, a
point lies at most 186 / 32, which is less than 6 samples, after the start
sample. Its taps reach ``TAPS/2 - 1`` samples before and ``TAPS/2`` after the
sample at or before the point.

Slice pipeline
--------------

==========  ===============  =====================================================
Stage       Unit             Work
==========  ===============  =====================================================
S1          port registers   window, fraction, length, *p*, valid
S2          ``point_pos``    offset and phase of each of the four points
S3          ``tap_select``   the ``TAPS`` samples round each point
S4          transport        each point's samples, phase and *p* carried to its row
S5          ``coef_rom``     ``TAPS`` coefficients for the 5-bit phase
S6, S7      ``interp_fir``   products, in two stages
S8          ``interp_fir``   their sum and rounding
S9          ``level_quant``  offset and clip to a 7-bit level
U1 to U4    ``bank_update``  read address, macro read, merge and increment, write
==========  ===============  =====================================================

S1 to S3 are shared. From S4 on each point *k* has its own lane of
``coef_rom``, ``interp_fir``, ``level_quant`` and ``bank_update``, placed in row
*k* of the slice beside bank *k*'s macros. Every lane has the same latency. The
arithmetic of each stage is stated bit for bit in the interface document under
Points and counters.

The coefficient table is a windowed sinc made by the project's generator, and
the generated package is committed beside it. For each phase *f* of 32 and tap
*j*, the tap stands at ``x = j - (TAPS/2 - 1) - f/32`` samples from the point.
Its weight is ``sinc(x)`` times a Hann window ``0.5 + 0.5 cos(pi x / (TAPS/2))``.
The weights of a phase are scaled to sum to 1, rounded to 1/256, and the
rounding error is added to the largest tap, the lower one on a tie, so that
every phase sums to exactly 256. For odd ``TAPS`` the window is zero beyond
``TAPS/2``. Each coefficient fits in 10 signed bits.

Update loop
-----------

The update loop is the block's known hazard. By clock edges, an update's read
address is captured by the macro at the end of U1, its read data is registered
at the end of U2, its result register is loaded at the end of U3, and the macro
writes that result at the end of U4. An update therefore misses the writes of
the two updates before it, and its read falls on the same edge as the write of
the third, which returns an unknown word.

The result register and two delayed copies hold those three results as whole
64-bit words with their macro and word address and a valid bit. U3 takes the
newest of them whose macro and word match in place of the read data. The
addresses are compared one stage earlier and the choice is registered. U3 then
replaces its own 16-bit lane by that lane plus one, saturated at 65,535, and
loads the result register. The macro writes the lane under its bit mask.
Comparing on the word and not the lane matters at a phase step, when two lanes
of one word are updated in adjacent cycles.

The path from the result register through the select, the increment and the
saturation back to the result register is one cycle and must stay so. Of the
941 ps period, 28 ps of uncertainty and about 47 ps of 5% OCV leave 865 ps.
The loop was estimated at about 350 ps at SS, and the spare time protects the
write enable that the saturation-stop change will gate.

``bank_ram`` wraps one macro with ``rclk`` and ``wclk`` tied to ``clk``. After
``rst_n`` and on a clear the slice writes zeros to every word in 128 cycles
before it accepts windows. The sweep reads one word of every slice in the same
cycle. ``sweep_mux`` registers the word that the sweep selects from its eight
macros. With clear set, the sweep writes zero to the word one edge after its
read edge, never on the same edge.

Sweep and readout
-----------------

``sweep_ctrl`` runs the sweep once the slices have drained. Step *s* (0 to
1,023) reads level ``s / 8``, bank ``(s / 2) mod 4`` and macro ``s mod 2``, so
all 32 time bins of a level are read in eight consecutive steps and the level
histogram can be streamed. The header and step 0 are issued together. The steps
are paced by credits from the readout FIFO. Each step reserves the beats that it
will produce, which is two, plus one after the last step of each odd level. The
16 crossing beats and the trailer follow.

``sweep_sum`` is a pipelined adder tree over the eight 64-bit slice words. Its
levels stand along the spine next to the slices that they add, and it gives
four 19-bit sums a step. ``hist_cross`` holds 32 crossing bins of 32 bits in
flops. ``hist_level`` adds each level over the programmed time window.
``readout_pack`` forms the beats in the order of the interface document's
Readout frame section. ``link_fifo`` crosses into ``lnk_clk`` with Gray
pointers, and ``lnk_out`` drives the link from flops.

The FIFO holds 16 beats. The link takes a beat every 2.0 ns, which is every
2.1 core cycles. The credit loop from a FIFO read to the next step's beats
being written is about 3 cycles of ``lnk_clk`` through the pointer
synchronizer and about 15 core cycles of sweep pipeline, together about 20 ns or
10 beats, so 16 entries keep the link busy through a whole frame.

Resets
------

``rst_n`` and ``lnk_rst_n`` are asserted asynchronously and released through
two-flop synchronizers in their own domains. Every other flop has a synchronous
reset, because ASAP7's scan flop has no asynchronous reset. Each side learns of
the other's reset through a synchronizer, and each side of the FIFO is held in
reset by its own reset and by the other side's as it sees it. What each reset
alone does, and the abort beat that closes an open frame after a core reset, are
stated in the interface document under Resets.

Both resets must last at least 20 ns. The longest chain that a reset must clear
is the other domain's view of it, two ``lnk_clk`` periods through the
synchronizer and one more for the FIFO's read side to reset, 6 ns, and the core
side's reset pipeline to the slices, about 4 core cycles or 3.8 ns. The 20 ns
minimum covers either more than three times.

Floorplan
---------

The die is a rectangle of about 510 x 250 um, long axis west to east. These
figures rest on about 0.14 um2 a cell with a sixth of the cells scan flops, and
are set again from the first synthesis and then frozen at RTL freeze.

The eight slices stand in one row, ``slice0`` at the west. Each is about
55 x 205 um, with channels of 4 um between them (12 um at most), and all their
pins are on their south edge. The row is 8 x 55 + 7 x 4 = 468 um long, and with
a west strip of about 15 um for the input registers and an east strip of about
25 um for the histograms, packer, FIFO, link and output registers the die is
about 510 um wide. A spine about 35 um high runs under the row. It holds the
sample pipeline, the window cutters, the command logic and the sweep adder tree.
West and east pins sit on M4 and M6 at the lower part of their edges, next to
the spine.

A slice holds 27,000 cells of about 0.14 um2, 3,780 um2, and eight macros of
281 um2, 2,247 um2. At 53% utilization that is 11,360 um2, which 55 x 205 um
gives. In a slice the eight macros stand in two columns of four against its
west and east edges. The west column is mirrored so that all pins face the
centre. Bank *k* is row *k* from the south, macro 0 west and macro 1 east.
Point *k*'s lane fills the 38 um between them. The port registers,
``point_pos``, ``tap_select`` and ``sweep_mux`` fill the lowest 60 um beside the
ports.

Slices route signals on M1 to M6 and carry their supply pins on M6 straps. The
top routes signals on M1 to M7. M7 is vertical, so no top signal crosses a slice
west to east. The power grid has M1 and M2 rails, M5 and M6 straps in every
standard-cell area, and an M8 and M9 mesh over the whole die with vias down to
the slices' M6. The static IR drop limit is shared out as 1.0% for the slice
and 2.0% for the top, 3% in all, with 3 mW a macro.

Clocking
--------

``clk`` enters at the middle of the south edge. Trunks run west and east along
the spine, about 250 um each, to the slices' clock pins and the top's register
groups, balanced to the latencies in the slices' timing models. Entering at the
middle halves the trunk against a west entry, which keeps the east output
registers near the mean arrival. In a slice each register file's clock pins hang
on a buffer of their own, fed from the tree one or two levels above the
leaves. The plan first put them 30 ps ahead of the register leaves, but the
tree has only five levels and the climb to an earlier node ends at the
second, so the routed slice clocks its register files between 10 ps ahead of
the flops' mean arrival and 13 ps behind it at SS (14 ps ahead to 2 ps behind
at FF). A register file clocked d later than its writer needs 50 ps + d of
minimum input delay, which the flow's hold repair gives, and the worst input
keeps 16 ps of hold at FF. The read path loses the same d, which the slice's
102 ps of setup margin covers. ``lnk_clk`` has its own small tree in the east
strip.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, as
sign-off measures them. The clock latency therefore cancels, except for its 5%
OCV and each port register's distance from the mean, which is kept within
30 ps.

============================  ====================================================
Path                          Budget at SS
============================  ====================================================
west pin to input register    941 - 420 - 28 = 493 ps, less setup and OCV
output register to east pin   941 - 470 - 28 = 443 ps, less clock to output and OCV
link pins                     2,000 - 900 - 28 = 1,072 ps
spine hop of 160 um           one cycle, register to register
slice port to register        half a cycle each side
update loop                   one cycle, about 350 ps estimated
============================  ====================================================

Minimum port delays are taken as zero, since the requirements give only the
maximum. That costs an estimated 500 to 1,000 delay cells at the west inputs for
hold at FF. Skew is at most 80 ps among a slice's register clock pins and at
most 100 ps across the hierarchy. No more than 32% of cells are SLVT.

Test and late change
--------------------

Flops are swapped to scan flops and stitched by location. Chains stay within
one clock with at most about 2,500 flops, each slice brings two chains to top
ports, and clock gates take ``scan_en`` on their test enable. Reset synchronizer
flops stay off the chains and are bypassed by ``test_mode``.

The saturation-stop change stops the writes of all eight slices three cycles
after a saturating update. Each slice reserves two pin slots on its south edge.
The write enable path keeps at least 150 ps of setup slack at SS. The stop is a
slice output register loaded from the result register's saturation flag, an OR
and register at the top, and a slice input register.

From release 1.1 the change is made in metal and vias alone, on the base
revision's placed cells. The base layout therefore keeps each bank's
``result_saturated`` flag, which nothing reads yet, through the floorplan's
removal of dead logic. The flags then become scan flops on the clock tree and
in the chains like every other register. Spare clusters are placed after
global placement, six in a slice and eleven at the top.

=========  ==============================================================  ========
Level      Where                                                           Clusters
=========  ==============================================================  ========
slice      between the macro columns, beside each bank's update lane       4
slice      in the south strip, above the pin slots and below the port      2
           registers
top        in the spine, under each slice's control pins                   8
top        in the west strip, and in the east strip by the packer and by   3
           the link's output registers
=========  ==============================================================  ========

A cluster holds 20 gates, two scan flops and a tie cell. The gates are NAND2,
NOR2, AND2, OR2, AO22 and XOR2 in two drives each, a second NAND2 and NOR2 of
the smaller drive, AOI21, OAI21, two inverters, and ``BUFx2`` and ``BUFx4`` for
drive and hold. That is 23 cells a cluster, 138 in a slice and 253 at the top,
under 1% of each level's cells. The gates' inputs are tied low and they are
kept from every repair. The flops stay free of that mark, since the tree
builder stops on a kept clock pin. Their clock pins join the ungated ``clk``
net before the tree is built, their data inputs are tied low, their scan
enables are on ``scan_en``, and each pair enters the chain behind the nearest
scan flop on ``clk``. A spare ``BUFx2`` stands beside the core reset's root
driver with its input on ``core_reset``, so that the load the change puts there
is timed with the base.

The change only reconnects spares and standing cells' pins. Its nets are routed
in a session of their own, in which every other net carries its wires as
special wiring that the router cannot move, and the routes are copied back.
A held net that blocks a changed pin, as the router reports it, loses its wires
and is routed with the change.
