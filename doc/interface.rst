Skomer-EYE interface
====================

This document states everything that can be seen at the ports of ``skomer_eye``
and of its hardened partition ``eye_slice``. It is written to verify from. Times
are counted in port cycles of ``clk``. Port cycle *t* is the period that ends
with rising edge *t*, and an input present in port cycle *t* is sampled on edge
*t*. The filter size ``TAPS`` is a parameter of both levels and is 4 in the
delivered block. The top instantiates the hardened slice without a parameter,
so the top's ``TAPS`` must equal the slice's, and the top's elaboration stops at
any other value. ``H = floor(TAPS / 2)`` below.

Top ports
---------

=========================  =====  ===========  ===========  ================================================
Port                       Dir    Clock        Edge         Content
=========================  =====  ===========  ===========  ================================================
``clk``                    in                  south        core clock, 941 ps
``rst_n``                  in     async        west         core reset, active low
``smp_in_data[319:0]``     in     ``clk``      west         32 ten-bit samples, sample 0 in bits 9:0 is oldest
``smp_in_valid``           in     ``clk``      west         the sample word is valid
``rec_in_data[191:0]``     in     ``clk``      west         8 record lanes of 24 bits, lane *i* in bits 24i+23:24i
``rec_in_valid[7:0]``      in     ``clk``      west         lane *i* holds a record
``smp_out_data[319:0]``    out    ``clk``      east         pass-through samples
``smp_out_valid``          out    ``clk``      east         pass-through valid
``lnk_clk``                in                  east         readout link clock, 2.0 ns, asynchronous to ``clk``
``lnk_rst_n``              in     async        east         link reset, active low
``lnk_data[63:0]``         out    ``lnk_clk``  east         readout beat
``lnk_valid``              out    ``lnk_clk``  east         a beat is offered
``lnk_last``               out    ``lnk_clk``  east         the offered beat ends a frame
``lnk_ready``              in     ``lnk_clk``  east         the receiver takes the offered beat
``test_mode``              in     static       south        0 in functional operation
``scan_en``                in     ``clk``      south        scan shift enable, 0 in functional operation
``scan_in[19:0]``          in     ``clk``      south        scan chain inputs
``scan_out[19:0]``         out    ``clk``      south        scan chain outputs
=========================  =====  ===========  ===========  ================================================

Samples are two's complement. Sample *j* of a word is ``smp_in_data[10j+9:10j]``.
Scan chains 2i and 2i + 1 pass through slice *i*. Chains 16 to 18 are the top's
``clk`` registers and chain 19 its ``lnk_clk`` registers.

Pass-through
------------

``smp_out_data`` and ``smp_out_valid`` in port cycle *t* + 4 equal
``smp_in_data`` and ``smp_in_valid`` of port cycle *t*. The latency is fixed at
4 cycles and does not depend on the control state. ``smp_out_valid`` is 0 from
the port cycle after the one in which ``rst_n`` falls, while the core logic is
in reset and for the 4 cycles after it, until the first accepted word arrives.

Records
-------

Each lane with ``rec_in_valid[i]`` set holds one record. Bit 23 is its kind.

UI record (bit 23 = 0)

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
9:0      ``start``   UI start in the word of this cycle, in 1/32 sample (sample index in 9:5, fraction in 4:0)
17:10    ``length``  UI length in 1/32 sample
22:18                ignored
=======  ==========  =========================================================

Command record (bit 23 = 1)

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
15:0     ``data``    register write data
19:16    ``addr``    register address
22:20    ``op``      1 start, 2 stop, 3 clear, 4 sweep, 5 sweep with clear, 6 register write
=======  ==========  =========================================================

Opcodes 0 and 7 are unknown. In each cycle only the command in the
lowest-numbered valid lane that holds a command is considered. Every other
command record of that cycle is ignored and counted, whatever its opcode. A
considered command with an unknown opcode, a register write to an unknown
address, and a command that the current state does not accept are ignored and
counted as well. A command takes effect from the next port cycle, so all records
of its own cycle are handled under the old state.

Registers
---------

Registers are written by command 6 and only in the stopped state. Data bits
that a register does not use are ignored.

=====  ==========  ===========================================  ==================
Addr   Name        Fields                                       Reset value
=====  ==========  ===========================================  ==================
0      ``dwell``   15:0 cycles per base phase (0 acts as 1)     64
1      ``offset``  9:0 level offset, two's complement            0
2      ``band``    6:0 low level, 14:8 high level                low 60, high 67
3      ``window``  4:0 first time bin, 12:8 last time bin        first 0, last 31
=====  ==========  ===========================================  ==================

The registers hold their values through a link reset and return to the reset
values on ``rst_n``.

Control states
--------------

The state of port cycle *t* decides how the records of cycle *t* are handled.

=============  ================================  =========================  ==============================  ================================================
State          Entered on                        UI records                 Accepted commands               Left
=============  ================================  =========================  ==============================  ================================================
clearing       ``rst_n`` release, or clear       dropped and counted        none                            after 160 cycles, to stopped
stopped        end of clearing, drain or sweep   dropped and counted        start, clear, sweep, write      on an accepted command
running        start                             dispatched                 stop, sweep                     on stop or sweep, to draining
draining       stop or sweep in running          dropped and counted        none                            after 32 cycles, to stopped or sweeping
sweeping       sweep in stopped, or after drain  dropped and counted        none                            when the link takes the trailer, or an abort ends
=============  ================================  =========================  ==============================  ================================================

The transitions are exact in port cycles. A clear accepted in cycle *t* makes
cycles *t* + 1 to *t* + 160 clearing and *t* + 161 stopped. A stop accepted in
cycle *t* makes *t* + 1 to *t* + 32 draining and *t* + 33 stopped. A sweep
accepted in running in cycle *t* makes *t* + 1 to *t* + 32 draining and
*t* + 33 sweeping, and one accepted in stopped makes *t* + 1 sweeping. A start
accepted in cycle *t* makes *t* + 1 running. The end of sweeping depends on the
link and its synchronizers. The first stopped port cycle ends with the third to
the eighth ``clk`` edge after the ``lnk_clk`` edge on which the trailer is
taken.

Dispatch
--------

A UI record in lane *i* of a running cycle *t* goes to slice *i* unless it is
rejected. It is rejected and counted when its length lies outside 112 to 160
(3.5 to 5.0 samples), or when its window touches a word whose
``smp_in_valid`` was 0. The window of a record with start sample
``s = start[9:5]`` covers the ``TAPS + 5`` samples from ``s - (H - 1)`` to
``s - (H - 1) + TAPS + 4`` of the record's word, with ``H = floor(TAPS / 2)``. A negative index lies in the word
of cycle *t* - 1 and an index above 31 in the word of cycle *t* + 1. So the
words of cycles *t* - 1, *t* and *t* + 1 must be valid as far as the window
reaches into them. A word of a cycle in which the block was in reset counts as
invalid.

Base phase
----------

The base phase *p* of a running cycle is ``floor(n / dwell) mod 8``, where *n*
counts the running cycles since the start command (the first running cycle has
*n* = 0). Each UI takes the *p* of its own cycle, so a phase step never splits a
UI. Every start begins again at *p* = 0.

Points and counters
-------------------

A dispatched UI gives four points, *k* = 0 to 3. With ``f0 = start[4:0]``,
``L = length`` and ``q = p + 8k``,

::

    pos   = f0 + floor(q * L / 32)        1/32 sample from sample s
    o     = pos[7:5]                      0 to 5
    f     = pos[4:0]
    acc   = sum over j = 0 .. TAPS-1 of  c(f, j) * w[o + j]
    y     = (acc + 128) >>> 8
    v     = y + offset
    level = clip((v >>> 3) + 64, 0, 127)

where ``w[m]`` is sample ``s - (H - 1) + m`` of the window and ``>>>`` an
arithmetic shift. The coefficients ``c(f, j)`` are the signed table of the
design's coefficient generator, described in the plan under the filter. Point
*k* counts in time bin ``b = 8k + p`` at ``level``. A counter holds 16 bits and
saturates at 65,535. Each slice has its own 4,096 counters, 32 time bins by
128 levels, and the sweep adds the eight copies.

Hits on one counter in consecutive cycles, or in any cycles, count exactly. The
order in which two points of different UIs reach the same counter is free,
because only the total is seen.

Readout frame
-------------

A sweep sends one frame of 2,130 beats. The beat carries ``lnk_last`` only on
the trailer.

=================  ======  ===================================================
Beat               Count   Content
=================  ======  ===================================================
header             1       counts and flags, below
eye                2,048   for each level 0 to 127 and each bin pair, the sums of two bins
level histogram    64      after the eye beats of each odd level
crossing           16      crossing bins 2m (31:0) and 2m + 1 (63:32)
trailer            1       total and sequence number, below
=================  ======  ===================================================

For each level *l* the 16 eye beats carry bins 0 and 1, then 2 and 3, up to 30
and 31, with the even bin in bits 31:0 and the odd bin in bits 63:32. A sum is
the total of the eight slices' counters, zero-extended from 19 bits. After the
16 beats of an odd level *l*, a level beat carries the level histogram of
*l* - 1 in bits 31:0 and of *l* in bits 63:32. The level histogram of a level is
the sum of its bins from ``window`` first to last, and 0 when first is above
last. Crossing bin *b* is the sum of bin *b* over the levels from ``band`` low to
high, and 0 when low is above high.

Header

=======  ====================================================================
Bits     Content
=======  ====================================================================
15:0     UI records dropped because the state was not running
31:16    UI records rejected in running (length or invalid samples)
47:32    command records ignored
55:48    sequence number, 0 for the first frame after ``rst_n``
56       abort, the previous sweep since ``rst_n`` was aborted by a link reset
57       clear, this sweep clears the counters behind the read
58       status ``saturated``, always 0 in the base revision (see Revision stop)
63:59    0
=======  ====================================================================

The three counts saturate at 65,535. They cover the port cycles after the
previous accepted sweep command up to and including the cycle of this frame's sweep
command, or since the end of ``rst_n`` for the first frame. Records in cycles
in which the block is in reset are not counted.

Trailer

=======  ====================================================================
Bits     Content
=======  ====================================================================
31:0     total of the frame's 4,096 sums, modulo 2^32
39:32    sequence number
40       clear
63:41    0
=======  ====================================================================

A sweep with clear leaves every counter at zero. The eye of a frame is the count
of every point dispatched since the last clear, subject to saturation in each
slice.

Link
----

A beat is transferred on a rising edge of ``lnk_clk`` with ``lnk_valid`` and
``lnk_ready`` both 1. Once offered, a beat and its ``lnk_last`` stay unchanged
until taken. ``lnk_valid`` may rise without ``lnk_ready``, and the block never
waits for ``lnk_ready`` before offering. The link may stall for any time, and
the sweep then waits. Beats are never lost or repeated except as the resets
below say.

Resets
------

Both resets are asserted asynchronously and released through two-flop
synchronizers, and each must last at least 20 ns. If ``rst_n`` rises between
edges *n* - 1 and *n* of ``clk``, the block samples its ``clk`` inputs from edge
*n* + 2 on. That cycle is the first of the 160 clearing cycles. ``lnk_rst_n``
is released the same way on ``lnk_clk``.

``rst_n`` alone clears all core state, the counters and the registers, ends any
sweep and empties the readout buffer. The link side is not reset. A beat that is
offered stays offered until it is taken. Whether a frame is open is decided
after that beat is taken. If its header was taken and its trailer was not, the
link then sends one abort beat of all ones with ``lnk_last`` set, and only after
it the header of a new frame. Beats of the old frame that are first offered up
to three ``lnk_clk`` periods after ``rst_n`` falls may still be sent before the
abort beat, because the link side sees the core reset through a synchronizer.

``lnk_rst_n`` alone holds ``lnk_valid`` low and empties the readout buffer.
Accumulation goes on. A sweep whose first counter read has not yet happened
waits until the link is out of reset and sends its whole frame then. A link
reset that begins after the first read and before the link takes the trailer
aborts the sweep. An aborted sweep with clear still reads and zeroes the
remaining words without sending them, and an aborted sweep without clear stops
reading when the core sees the link reset. The remaining words of a clearing
sweep are read at one a cycle. Either sweep passes to stopped 32 cycles after
its last read, or after the abort is seen when it stops reading. An aborted frame uses up its sequence
number, and the next header carries the abort flag. The first read is not seen
at the ports. With *X* the first sweeping cycle, a link reset that falls before
port cycle *X* + 1 delays the sweep, one that falls in *X* + 1 may delay or
abort it, and a later one aborts it. The core sees a link reset on the third
``clk`` edge after it falls.

With both resets together, each side follows its own reset and the frame is
simply dropped.

A beat is not offered while the link side is in reset, and ``smp_out_valid`` is
0 from the port cycle after the one in which ``rst_n`` falls, as Pass-through
states. No input is accepted in either case.

Slice ports
-----------

The top drives every slice input from a register and takes every slice output
into a register. The slice registers every port.

===========================  =====  ============================================================
Port                         Dir    Content
===========================  =====  ============================================================
``clk``                      in     core clock
``rst_n``                    in     synchronous reset, active low, from a top register
``win_valid``                in     a window is offered
``win_data``                 in     ``10 * (TAPS + 5)`` bits, window sample *m* in bits 10m+9:10m
``win_frac[4:0]``            in     ``start[4:0]``
``win_len[7:0]``             in     ``length``, 112 to 160
``win_phase[2:0]``           in     base phase *p*
``ctl_clear``                in     a pulse that starts zeroing every counter
``ctl_swp_read``             in     read the word of sweep step ``ctl_swp_addr``
``ctl_swp_addr[9:0]``        in     sweep step *s*
``ctl_swp_clear``            in     with ``ctl_swp_read``, write zero behind the read
``ctl_offset[9:0]``          in     level offset
``swp_valid``                out    ``swp_data`` holds a sweep word
``swp_data[63:0]``           out    counters of bins 4m to 4m + 3 of the word, lane *j* in bits 16j+15:16j
``test_mode``, ``scan_en``   in     test controls
``scan_in[1:0]``             in     scan chains
``scan_out[1:0]``            out    scan chains
===========================  =====  ============================================================

Sweep step *s* reads level ``s / 8``, bank ``(s / 2) mod 4`` and macro
``s mod 2`` of the slice. Its word holds time bins
``8 * bank + 4 * macro + j`` for lanes *j* = 0 to 3. ``swp_valid`` and
``swp_data`` follow ``ctl_swp_read`` by a fixed latency of 4 cycles in every
slice. A window on ``win_valid`` in cycle *t* is written to the counters by
cycle *t* + 24. A sweep read of its counter returns the counts with the window
from cycle *t* + 9 on and without it up to cycle *t* + 7. A sweep read in cycle
*t* + 8 is refused, since the window's updates hold the read port of every bank
in that cycle. A refused read gives no
``swp_valid`` and clears nothing. The top reads only after its 32-cycle drain,
so none of its reads is refused. A read in any cycle after a clearing read of
the same word returns the zero that the clear wrote, with the updates since
then counted. After ``rst_n`` or ``ctl_clear`` the slice zeroes its 128 words in
128 cycles and ignores windows and sweep reads in that time. With ``ctl_clear``
in cycle *c*, a window counts only from cycle *c* + 121 and a sweep read is
answered only from *c* + 129. After ``rst_n``, with *c* the first cycle with
``rst_n`` at 1, from *c* + 120 and *c* + 128. A clear during the
zeroing starts it again. ``ctl_offset`` must be steady while windows are in
flight.

Revision stop
-------------

Revision ``stop`` adds a common stop on saturation to the design. When an
update takes a counter of any slice to 65,535, all eight slices stop writing
updates three cycles later, and the header's status bit ``saturated`` is set.
Both hold until a release. The revision is built from the base revision's
sources by the patch under ``eco/`` and from its layouts by an ECO, and both
revisions are delivered. Everything stated above holds for revision ``stop``
as well, except where this section says otherwise.

Saturation and stop
~~~~~~~~~~~~~~~~~~~

An update saturates when the count it writes is 65,535, that is when it found
the counter at 65,534. The count it finds may come from the macro or from an
update of one of the three cycles before it, so merged hits in consecutive
cycles saturate like any other. An update that finds its counter already at
65,535 can come only in the two cycles after a saturation, so whether it
counts as saturating is not seen. Each update is written at the end of a fixed
port cycle after its UI record. A UI record in lane *i* of running port cycle
*t* has its four counters written at the end of port cycle *t* + *W*, with *W*
by lane as below. The base revision writes at the same cycles, but no port
shows them there.

==============  ======================
Record lane     Write cycle *t* + *W*
==============  ======================
0 to 3          *t* + 15
4 to 6          *t* + 16
7               *t* + 17
==============  ======================

If a saturating update is written at the end of port cycle *c*, the updates
of every slice that are written at the end of *c* + 1 and *c* + 2 are still
written, and no update of any slice is written at the end of *c* + 3 or later
until a release. A UI of lane *i* and port cycle *t* is therefore counted when
*t* + *W* < *c* + 3 and not counted otherwise. A second saturation written at
*c* + 1 or *c* + 2 changes nothing, and an update that would saturate at
*c* + 3 or later leaves its counter at 65,534. The stop does not depend on the
base phase, the bank, the macro or the lane, so a phase step changes nothing.

While the stop holds, the control states, the commands, the dispatch and the
header's counts behave as in the base revision. UI records are dispatched and
counted and the update pipeline runs, but nothing that it computes is written,
so the counters keep the eye as it stood after the writes of *c* + 2. A sweep
read returns the counters as written, so it never sees an update that the stop
holds back, in any cycle after that update's window. The stop
holds back only the update writes of the four banks of each slice. The zeroing
after ``rst_n`` and after a clear, and the zero written behind each read of a
sweep with clear, are written as in the base revision.

Status bit
~~~~~~~~~~

``saturated`` is header bit 58 (see Readout frame). It is 1 in the header of
every sweep from the first saturating write up to the next release, a sweep
whose drain holds that write included, and 0 otherwise. In the base revision
it is always 0.

A header's status is taken after every update of the drain before it has been
written and has had its three cycles, so a saturation in the last update
cycles of a drain is reported by the sweep that follows it. With a sweep
accepted in running in port cycle *t*, the drain's last update is written at
the end of *t* + 17 and its flag sets the stop in *t* + 19. The header is
loaded at the end of *t* + 38 at the earliest, later when the link is in reset
or the readout buffer is full. A sweep accepted in stopped comes at least 16
cycles after the last write of the drain before it.

Release
~~~~~~~

The stop and the status bit are released together by each of the following,
which all leave every counter at zero. ``stop_hold`` takes the release on an
edge and the slices' ``stop_write`` one edge later, as below. The control logic
holds the state of port cycle *u* in cycle *u* + 1, since the records are
registered at the ports.

=============================  ========================  ========================
Release                        ``stop_hold`` 0 from      ``stop_write`` 0 from
=============================  ========================  ========================
``rst_n`` falling in *r*       *r* + 1                   *r* + 2
clear accepted in *t*          *t* + 3                   *t* + 4
end of a sweep with clear      *s* + 1                   *s* + 2
=============================  ========================  ========================

Both stay 0 until a flag arrives after the release, and flags are ignored
while the core is in reset and while clearing. With a clear accepted in port
cycle *t*, the control logic is clearing in cycles *t* + 2 to *t* + 161, so
``stop_hold`` is still 1 in the first of them and 0 from the second, and
``stop_write`` is 0 one cycle later. No update is in flight then, because a
clear is accepted only in stopped, and the zeroing is not gated, so the cycle
of the release is not seen at the ports. After a sweep with clear, *s* is the
first stopped port cycle, which follows the trailer or an aborted sweep's
zeroing. A start accepted in *s* dispatches its first UI in *s* + 1, and that
UI is written at the end of *s* + 16 at the earliest.

A release takes priority over a slice's flag that arrives on the same edge.
The first run after a release counts every UI. A sweep without clear, aborted
or not, releases nothing.

Outcomes
~~~~~~~~

==============================================  ===================================================================
Event                                           Outcome
==============================================  ===================================================================
saturation in several slices in one cycle       one stop, from *c* + 3 in every slice
saturation in the drain before a sweep          reported in that sweep's header, in every cycle of the drain
stop command while the stop holds               accepted as usual, and nothing is written in the drain
start while the stop holds                      accepted, UIs are dispatched and counted, nothing is written
register write while the stop holds             accepted in stopped as usual
clear while the stop holds                      release, then 160 cycles of clearing as usual
clear in the first stopped cycle after a drain  release, since the drain's last flag set the stop 14 cycles before
sweep without clear while the stop holds        header with ``saturated`` at 1, the counters as after *c* + 2,
                                                the stop holds after the sweep
sweep with clear while the stop holds           header with ``saturated`` at 1, every counter read and zeroed,
                                                release at the end of the sweep
phase step                                      no effect on the stop
``rst_n``                                       release, as of every core state
``lnk_rst_n`` alone                             no effect on the stop, and a sweep that it aborts releases the stop
                                                only if the sweep clears, once its zeroing ends
sweep with clear flushed by ``lnk_rst_n``       the header with ``saturated`` at 1 is lost unsent, the sweep's end
                                                releases, and the next header has abort 1 and ``saturated`` 0
both resets together                            release by ``rst_n``
scan shift                                      the stop's registers are on the scan chains like every other
                                                register and hold any value after a shift until ``rst_n``
==============================================  ===================================================================

A sweep with clear accepted while the stop holds may be aborted by
``lnk_rst_n`` after its header was loaded into the readout buffer and before
the link took it. The link reset empties the buffer, so that header is never
sent, and the end of the sweep still releases the stop and the status bit.
The saturation is then not reported on the link at all, and the abort flag in
the next header is the only record that a frame, and with it the status, was
lost. The revision keeps this behaviour.

Registers and pins
~~~~~~~~~~~~~~~~~~

The stop is carried by one register in each bank, two in each slice and one at
the top. A saturating write at the end of cycle *c* passes them in turn.

=======================  ===========  ===============  ==================================================
Register                 Level        Holds it in      Content
=======================  ===========  ===============  ==================================================
``result_saturated``     each bank    *c*              the result register holds a valid update that
                                                       saturates
``upd_saturated``        each slice   *c* + 1          OR of the slice's four bank flags, to the top
``stop_hold``            top          *c* + 2 on       OR of the eight slices' flags, held until release,
                                                       and the header's ``saturated``
``stop_write``           each slice   *c* + 3 on       ``ctl_stop`` as registered, which holds back the
                                                       update writes of all four banks
=======================  ===========  ===============  ==================================================

``result_saturated`` is loaded on every edge from the valid bit and the hit
lane's count of the update in u3, so outside the first cycle of a slice reset
it is 0 whenever the result register holds no valid update, a sweep read
included, and in that cycle ``upd_saturated``, held at 0 through the reset,
does not pass it on. ``upd_saturated`` and ``stop_write`` are reset by the
slice's ``rst_n`` and ``stop_hold`` by the core reset. Each slice gains one
input and one output pin, both on its south edge. The top's pins do not
change.

=====================  =====  ============================================================
Slice port             Dir    Content
=====================  =====  ============================================================
``ctl_stop``           in     the stop, a level from the top's ``stop_hold``, the counts of windows in flight when it falls are free
``upd_saturated``      out    a bank's result register held a saturating update in the cycle before, written or held back by the stop
=====================  =====  ============================================================

Each top leg of the stop has half a cycle, since the slice's port register
keeps the other half. The upward leg runs from eight slice pins through an
eight-input OR to ``stop_hold``, and the downward leg from ``stop_hold`` to
eight slice pins.

Cells of the top's ECO
~~~~~~~~~~~~~~~~~~~~~~

The physical ECO at the top may add or move at most 60 cells, repeaters
included. A cell that legalization shifts to make room counts as moved, so
the new cells go to free sites beside their nets. The status bit reaches the
link through the packer's register ``beat_data``, the readout buffer of 16
entries of 65 bits and the link's output register ``lnk_data``. The base
revision's netlist and its routed database keep the whole column of bit 58,
the packer's and the link's registers, the 16 entry registers and the read
multiplexer, because synthesis does not find the bit constant, so the ECO
only changes what the packer loads into it. The estimate below counts the
cells by item.

=================================================  =====
Item                                               Cells
=================================================  =====
``stop_hold``                                      1
eight-input OR of the slices' flags                3
release and hold logic                             4
status bit into the packer's header load           2
repeaters on the upward leg                        4
repeaters on the downward leg to eight pins        8
repeater from ``stop_hold`` to the packer          1
cells added                                        23
cells moved, about one for each cell added         23
total                                              46
=================================================  =====

If a later base netlist dropped the column, restoring it would add 16 entry
registers, a 16-to-1 read multiplexer of about 10 cells, the two registers
and about 4 cells of their inputs, some 32 cells. With their moves the total
would then be about 110, and the limit of 60 could not be kept, so the column
is checked in the base database before the ECO starts.
