Sweep reads among updates
=========================

Each bank of the slice has one read port and one write port on its two
register files. An update reads its word in u1 and writes it back from the
result register three cycles later, and a sweep read used the same read port.
Three faults followed at the slice's own ports. A sweep read in the cycle of an
update took the read address and the macro, so the update merged into the word
that the sweep read and was written into the sweep's macro. The zero behind a
clearing read was written in the cycle after the read, where it could meet an
update's write, and the write port then took the cleared word and dropped the
update. A read in the cycle after a clearing read of the same word met the
zero's write on its own read edge, and the register file gave its unknown word.
The top never shows any of them, since it reads only after its 32-cycle drain
and reads each step once.

The update now always holds the read port, and a sweep read in that cycle is
refused with no ``swp_valid`` and no clear. Every window updates all four banks
in the same cycle, so the refused read is exactly the one in slice port cycle
*t* + 8 of a window in cycle *t*. A clearing read travels the update pipeline
and writes its zero from the result stage, in the write slot of its own read
slot, which no update holds. Reads and updates behind it take the zero by the
forwarding path, which sweep reads now use as updates do, so a read sees a
window's counts from *t* + 9 on. The write enables keep the shape that revision
``stop``'s patch and change script gate, and the change script still finds two
enable gates on ``result_valid`` in each bank.

The slice's port bench now runs in sign-off as an extra bench of the slice.
Its directed runs give the faulty counts on the previous ``bank_update`` and
pass on the new one:

==========================  ===============================  ==========
Run                         Previous ``bank_update``         Mended
==========================  ===============================  ==========
``random``                  pass                             pass
``sweep_meets_update``      21 errors, level 64 bin 0 at 6   pass
``clear_reread``            7 errors, unknown word in r + 1  pass
``sweep_traffic``           2,152 errors                     pass
==========================  ===============================  ==========

With the extra bench, sign-off catches all 30 drawn mutants and all 20 in
control logic at the slice of both revisions, where the top's bench alone left
two survivors. The top's elaboration stops at a ``TAPS`` other than the slices'
4, which ``make taps-check`` checks at 5, 6 and 8 and which the top without the
check fails.

The layouts were built again from an empty ``build/`` stage by stage on eight
threads, with the flow of release 1.1. The routed repair now repairs hold in
each mode with that mode's constraints. It had read both modes but repaired
with the shift mode's constraints, in which every scan flop takes its scan
input, so the functional hold path from the packer into the readout buffer
was never in its view.

Slice sign-off
--------------

================================  ======================  ======================
Figure                            Earlier 1.1 build       This build
================================  ======================  ======================
setup, SS, TT, FF                 +73.5, +282.3, +324.8   +77.2, +289.7, +330.4
hold, SS, TT, FF                  +31.7, +20.4, +11.8     +20.7, +15.1, +8.3
chains                            1,632 and 1,625         1,622 and 1,615
stop: nets routed again           37, 1 blocking          36, none blocking
stop: spares used                 20                      20
================================  ======================  ======================

The base slice gives ``SIGNOFF PASS eye_slice: 28 passed`` and passes the
release bars on 29. Revision ``stop`` gives ``SIGNOFF PASS eye_slice_stop: 29
passed`` and passes the release bars on 30. Its change script still found two
enable gates on ``result_valid`` in each bank:

::

    eco: slice spares used 20, nets rewired 36, cells added, removed, moved or resized 0
    eco route: 36 changed nets, 0 blocking nets routed again, 0 violations, 29406 nets held, 346 s

Top
---

The top routed with no violation left by the detailed router, and extraction
then read setup at -54.6 ps in mode ``func`` on the spine's select nets into
``cutter[7]``, where the launching flop's clock arrives 79 ps after the
capturing one's, and hold at -12.3 ps on the readout buffer's slots:

::

    eco: func mode before repair, setup -54.6 ps, hold -12.3 ps, 0 slew misses

Three rounds of the routed repair then read -25.1, +27.6 and +38.7 ps of setup.
Sign-off of that top passed ``slack``, ``clocks``, ``electrical`` and, once
three wire ends of 3 nm that the GDS writer dropped were taken out in the final
stage, ``lvs``. It failed ``routing``:

::

    FAIL  routing      5 of 20 items passed, 836 s
            fail rules/Min_Area/M2: 23546 in ...
            fail rules/Corner_Spacing/M3: 4494 in ...

A ``check_drc`` window of 15 by 10 um read one marker on the routed database
before the repair and 13,259 after its first round. Between the two, 44,979 of
44,992 nets had changed wires, net ``_01_`` from 14 shapes to 2, while revision
``stop``'s change, which routes its nets the same way, changed 19. Taking the
incremental global route out of the repair changed nothing (13,260 markers).
Extracting the routed database, with nothing else done, gave the same 13,259
markers, since extraction orders every wire again. The repair extracted in its
own session and then saved the database. The slices' repair found nothing to
repair and left without saving, and the final stage saves before it extracts.
So the setup figures of the three rounds were read on reordered wires and do
not stand. The repair now extracts the saved database in a session of its own,
saves the repaired database before extracting it, and runs again from the
routed top before the repair.

The first round of the mended repair, on the same routed top:

::

    eco: func mode before repair, setup -54.6 ps, hold -12.3 ps, 0 slew misses
    eco route: 331 changed nets, 2 blocking nets routed again, 0 violations, 44785 nets held
    eco: func mode after repair, setup -4.8 ps, hold 2.1 ps, 2 slew misses

=============================  ======================  ======================
Repaired top, first round      Extracted in session    Extracted apart
=============================  ======================  ======================
nets with changed wires        44,979 of 44,992        168, and 128 new
markers in the check window    13,259                  1, as before the repair
setup in mode ``func``         -25.1 ps                -4.8 ps
hold between registers         +1.9 ps                 +2.1 ps
=============================  ======================  ======================

Sign-off's checks that the earlier top had failed or passed on reordered
wires, run alone on the finished top of this round (``--only``, no verdict),
agree with the flow:

::

    FAIL  electrical   11 of 13 items passed, 142 s
            fail slew/func/SS: 2 pins over; worst clone16740/A 0.3356 ns (at most 0.32), samples/_1851_/A 0.3344 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 143 s
            fail setup/func/SS: -0.004837 ns (at least 0), samples/cut_start[78]$_DFF_P_/QN to cutter[7].cut/win_data[84]$_DFF_P_/D; 2 of 15076 endpoints miss, by 0.009223 ns in all
    PASS  lvs          7 of 7 items passed, 248 s
    PASS  routing      6 of 6 items passed, 284 s
    PASS  clocks       16 of 16 items passed, 436 s

The two slew misses are the input of ``samples/_1851_`` and of the clone that
the setup repair made of it, which share one net. The setup repair had cloned
the inverter onto the net of a ``BUFx3``, and the clone's input took that net's
rising slew over the limit. The repair now runs in rounds, each a session of
its own on the database that the round before saved, until a round finds
nothing to repair. The second round repaired slew at its 20% margin, which
found 12 nets and inserted 8 buffers, and the faster select net also took
setup above zero, so no setup repair followed. Three blocking nets, one of
them a clock leaf, were routed again with the 16 changed ones. The third round
found nothing:

::

    eco: func mode before repair, setup -4.8 ps, hold 2.1 ps, 2 slew misses
    eco route: round 2, 19 nets routed in 274 s, 0 violations, 0 pins without access
    eco: func mode after repair, setup 27.2 ps, hold 1.6 ps, 0 slew misses
    ECO DONE: nothing to repair

The second round ran on eight threads and the first on ten.

============================  ===================  ===================
Top, base revision            After round 1        After round 2
============================  ===================  ===================
setup at SS, sign-off         -4.8 ps              +27.2 ps
hold at FF, sign-off          +1.9 ps              +1.4 ps
slew misses, sign-off         2                    0
============================  ===================  ===================

The finished top gives ``SIGNOFF PASS skomer_eye: 29 passed``. Its worst
setup path is still the select net from ``samples/cut_start[78]`` into
``cutter[7]``, and its worst hold path is a scan input in the crossing
histogram at FF, which flat timing reads the same.


Revision stop at the top
------------------------

The top's change ran on this base with the script of release 1.1. It used 19
spares and rewired 40 nets, which routed with 45,111 nets held and one
blocking net released. Sign-off then failed ``electrical`` on 18 pins at SS,
all on branches that the change adds along the spine:

::

    fail slew/func/SS: 18 pins over; worst spare_slice3_0/B 0.594 ns (at most 0.32), spare_slice6_3/B 0.5626 ns (at most 0.32)

The stop register sits in the cluster under ``slice3``, at 227 um, but the
decoder's two tapped flops stand at 71 um, the east half's NAND at 402 um and
the reset tap at 418 um, and the stop register itself drives both rows'
inverters and the header's gate across 290 um. Each of those branches hung on
a flop's output, a ``NAND2x2`` or a ``BUFx2``. Placement estimates read
them well inside the limit, so the change script never saw them. The script
now puts a spare ``BUFx4`` beside each such driver to take over its far pins,
seven in all, each from the cluster nearest the driver. The change then used
26 spares and rewired 48 nets, and the route released two blocking nets:

::

    eco route: 48 changed nets, 2 blocking nets routed again, 0 violations, 45109 nets held, 1293 s
    eco: spare_slice3_flop21/D                              setup   75.3 ps, hold  135.1 ps

============================  ===================  ===================
Top, revision stop            First change         Buffered change
============================  ===================  ===================
spares used                   19                   26
nets rewired                  40                   48
blocking nets routed again    1                    2
stop register D setup, flow   +19.2 ps             +75.3 ps
slew misses, sign-off         18                   3
============================  ===================  ===================

The machine stopped while sign-off read the buffered change, and the build
went with it. Its verdict comes from the build from empty that follows.


Build from empty
----------------

Every layout was then built again from an empty ``build/`` at commit c6d8ff0
on eight threads, with the routed repair running its rounds in one step. The
top's first round now ran on eight threads where the earlier one ran on ten,
and it read the same figures, 331 nets routed and setup -4.8 ps with two slew
misses. The second round mended both and the third found nothing:

::

    eco: func mode after repair, setup 27.2 ps, hold 1.6 ps, 0 slew misses
    ECO DONE: 8 cells changed
    ECO DONE: nothing to repair

The buffered change of the top used its 26 spares and 48 nets again, and
sign-off of the four layouts gave these verdicts. The top of revision
``stop`` failed ``electrical``, and its ``drc`` had not ended when this record
was written:

::

    SIGNOFF PASS eye_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS eye_slice_stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS skomer_eye: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   7 of 13 items passed, 265 s

The top of revision ``stop`` still misses the slew limit, now on three pins
where the first change missed on 18:

::

    fail slew/func/SS: 3 pins over; worst spare_slice4_3/A 0.4459 ns (at most 0.32), spare_slice3_5/B 0.3659 ns (at most 0.32)

==========================  ==============  ===================  ==========
Net                         Driver at       Far load at          Slew, SS
==========================  ==============  ===================  ==========
``stop_reset_far``          466.7 um        284.4 um             0.446 ns
``saturated_east_far``      409.6 um        226.8 um             0.366 ns
``stop_clearing_far``       55.8 um         225.0 um             0.343 ns
==========================  ==============  ===================  ==========

Each is a net that the buffered change gives to a spare ``BUFx4`` beside the
old driver, so the buffer now drives the whole run along the spine, 170 to
180 um of wire, which the weaker driver drove before. The table's slews are
those at the far end of that wire. The mend is a second spare buffer half-way along each of those three nets, in the cluster
under ``slice5`` for the two eastern ones and under ``slice1`` for the
clearing tap, or a higher routing layer for them. The record Sweep reads under
the stop builds the first of these.
