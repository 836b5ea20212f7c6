Saturation stop ECO
===================

Revision ``stop`` is made from the base revision's routed databases by
``make slice-stop``, ``make slice-stop-views`` and ``make top-stop``
(``flow/eco_stop.mk``). Each level's script edits a copy of the base
``6_final.odb``, legalizes the new cells among locked ones, routes every
signal net again from its guides and writes ``6_1_fill.odb`` of the flow variant ``stop``, from which
the flow's final report and GDS stages run as usual. The netlists that
sign-off compares come from the patched sources, synthesized by the same flow.

Slice
-----

The base RTL keeps each bank's ``result_saturated`` flag with a keep attribute,
but the flow's floorplan stage removes unread logic, and the flag went with its
detect gates:

::

    Removed 32 unused instances and 32 unused nets.

The script therefore makes each flag again from the base netlist. The flag's
fan-in cone is written as a table by ``flow/scripts/eco_cone.py``, and only
the cells that no longer stand are made, joined to the nets of those that do.
Bank 0 lost six gates and banks 1 to 3 seven each. Each bank's write enables
take the stop through a spare inverter and NAND beside the bank, which replace
the inverted ``result_valid`` in both enables' gates. The flags are ORed from
bank 3 down to bank 0 in spare AND and NAND gates. ``upd_saturated`` and
``stop_write`` stand at their pins in the reserved slot (34.86 um and
35.53 um on M5), each cleared by the port register of ``rst_n`` as the RTL
has it. Every new flop takes the clock leaf of its nearest scan flop and joins
the chain just ahead of it, which lengthens that chain by one. The input
``ctl_stop`` has a buffer of its own, and three ``BUFx2`` give it hold at FF.

::

    eco: hold at stop_write$_SDFF_PN0_/D from ctl_stop -11.6 ps, -0.4 ps with a buffer more
    eco: slice cells added 41, spares used 11, moved 0, removed 0, nets rewired 137

Detailed routing of the changed slice ended with no violation after seven
passes. A first run put ``ctl_stop`` straight into an AND gate, which
sign-off's ``electrical`` check failed (``ports meet logic with no buffer or
pad between: ctl_stop``).

==================================  ============  ============
Figure                              base          stop
==================================  ============  ============
cells added, moved                  none          41, 0
spares used                         none          11 of 48
sign-off setup at SS                +102.2 ps     +105.8 ps
sign-off hold at FF                 +9.7 ps       +9.5 ps
route violations                    0             0
==================================  ============  ============

In the flow's extraction, read through a SPEF, the change's endpoints keep at
least 256.9 ps of setup and 14.7 ps of hold, and the scan links behind the new
flops at least 19.1 ps of hold. Sign-off on the changed slice passes ``equiv``
against the patched sources' netlist, and every other check it runs. Its
``frozen`` check lists the four flags as new sinks of the clock tree, since
the base layout had no such flops.

Top
---

The top reads the slice's new abstract in a session of its own. A master's pins
are fixed once read, so each slice is made again in its place from a second
library, and the old library is removed, since the router finds masters by
name and first stopped on the old one:

::

    [ERROR DRT-0404] mterm upd_saturated not found in db

The stop register, its OR of the eight flags, its release and the drive of the
eight ``ctl_stop`` pins are copied from the patched sources' netlist. Registers,
slices, ports and named nets that stand already are taken by name, and every
gate is made anew. The header's bit 58, which the base revision loaded with 0,
gains the stop register through a NOR3 and an AO21 on its base input, since
the header is loaded only out of reset when ``start`` and ``link_up`` meet.
The stop net runs the length of the spine, so each half of the row has a
``BUFx4`` of its own. No spare of the spine lay within reach of a new gate.

Both legs were timed on the placed database before routing, with placement
estimates at SS. Each has half a cycle at the slice boundary, and the
downward leg ends at the setup check of the slice's ``ctl_stop``, which its
timing view holds for ``stop_write``.

=======  ==============  ================  =================
Slice    upward setup    downward setup    hold at ctl_stop
=======  ==============  ================  =================
slice0   +334.1 ps       +214.8 ps         +249.6 ps
slice1   +389.1 ps       +222.3 ps         +257.3 ps
slice2   +412.6 ps       +264.9 ps         +228.4 ps
slice3   +465.1 ps       +303.0 ps         +195.8 ps
slice4   +465.4 ps       +336.5 ps         +157.9 ps
slice5   +444.1 ps       +311.1 ps         +181.8 ps
slice6   +523.4 ps       +289.4 ps         +202.3 ps
slice7   +441.4 ps       +298.3 ps         +197.6 ps
=======  ==============  ================  =================

Before the repeaters the downward leg kept +55.1 ps at ``slice0``, with one
``INVx2`` driving all eight pins. The change adds 12 cells and moves none.

With only the touched nets unrouted, detailed routing stopped 18 minutes in on
a pin that the change had not touched:

::

    [ERROR DRT-1231] Pin samples/cut_next\[298\]$_DFF_P_/SE does not have access point

A later trial on the base top, with only the slew repair's nets unrouted, ran
away to 1.83 million markers and crashed (record Top slew on long select
nets). Every signal net of the top therefore loses its wires and is routed
again from its guides. On the base revision's final top that route ended clean
after 47 passes. The GDS merge first found two slices, since it reads every
LEF in the DEF's folder, and the script's copy of the new abstract now stays
outside it.

On the routed top, read through a SPEF, the stop path keeps at least 176.1 ps
of setup at ``slice0/ctl_stop`` and 15.2 ps of hold on the scan link into the
stop register.

Sign-off of the changed top passes ``frozen`` (outline, clock trees, pins and
their order, with the two listed new sinks), ``equiv`` against the patched
sources' netlist, ``rtl``, ``slack`` and ``goals`` (13 cells added by its count, against 60, where the
script counts 12 new gates), but
fails ``electrical`` on one net of the change:

::

    fail slew/func/SS: 3 pins over; worst eco_stop_1/B 0.7085 ns (at most 0.32), eco_stop_2/Y 0.6591 ns (at most 0.32)
    fail capacitance/func/SS: 1 pins over; worst eco_stop_2/Y 41.36 fF (at most 23.04)

The release gate ``eco_stop_2``, an ``AOI21x1``, was placed at the centroid of
its pins, near the sweep logic at 142 um, and drives the stop register's
``AND3`` at 346 um. The full route also moved the top's worst setup path, from
the reset synchronizer to ``phases/phase[2]``, from +23.7 ps to +0.2 ps at SS.
The cause of that loss is given under Second top change below.

=============================  ==============  ==============
Figure                         base top        stop top
=============================  ==============  ==============
cells added, moved             none            13, 0
setup at SS                    +23.7 ps        +0.2 ps
hold at FF                     +2.7 ps         +1.4 ps
slew misses                    0               3 pins, 1 net
route violations               0               0 after 47 passes
verdict                        PASS            FAIL, electrical
=============================  ==============  ==============

Second top change
-----------------

The first change's lost setup was not the route's doing. The header's new
``NOR3`` took ``core_reset`` at the root of the reset tree, whose driver
``_07_`` is an ``AOI21x1`` that heads the top's worst setup paths. The new gate
stands 13 um away, and its wire took that driver from 1.6 fF to 6.2 fF at SS:

::

    base   2    1.5790    0.0263    0.0154    0.7129 ^ _07_/Y (AOI21x1_ASAP7_75t_SL)
    stop   3    6.1594    0.0691    0.0332    0.7298 ^ _07_/Y (AOI21x1_ASAP7_75t_SL)

The header's reset term now takes a ``BUFx2`` of its own beside ``_07_``.

The drive buffering committed after the first change did not act on the
release gate when it ran. It judged each new net in turn, and after the first
``insert_buffer`` the placement estimates read the release gate's net at 22 ps
in place of 699 ps, so that net went unbuffered. Every new net is now judged
before the first buffer goes in, and four nets take eight ``BUFx4`` between
them.

A trial of that version (commit 19bd02c) on the previous build's base top,
routed on six threads, kept +22.0 ps of setup at SS and +3.9 ps of hold, and
failed ``electrical`` on one more pin:

::

    fail slew/func/SS: 1 pins over; worst eco_stop_4/C 0.3904 ns (at most 0.32)

``eco_stop_4`` is the ``OR5`` of the upward leg, and its input ``C`` is
``slice7``'s flag, driven over 112 um of spine by the slice's own output
stage. Each slice's flag now takes a ``BUFx4`` just below its pin (commit
0d8b351), which brings the flags' pins to 21 ps by estimate.

On the placed database at SS, before routing:

=====================================  ============  ============  ============
Figure                                 first         trial         final
=====================================  ============  ============  ============
reset path to ``phases/phase[2]``      +52.6 ps      +72.5 ps      +72.5 ps
release gate's far load slew           699.3 ps      114.7 ps      114.7 ps
cells added by the script              12            21            29
=====================================  ============  ============  ============

The legs of the stop path on the placed database of the final change, with
placement estimates at SS:

=======  ==============  ================  =================
Slice    upward setup    downward setup    hold at ctl_stop
=======  ==============  ================  =================
slice0   +328.9 ps       +246.8 ps         +237.3 ps
slice1   +366.7 ps       +254.8 ps         +244.6 ps
slice2   +406.6 ps       +292.8 ps         +220.1 ps
slice3   +446.2 ps       +281.7 ps         +229.1 ps
slice4   +445.0 ps       +438.5 ps         +126.0 ps
slice5   +435.9 ps       +413.0 ps         +149.9 ps
slice6   +517.2 ps       +391.2 ps         +170.5 ps
slice7   +444.0 ps       +400.0 ps         +165.9 ps
=======  ==============  ================  =================

Build from empty
----------------

One ``make signoff`` on eight threads, started at commit 19bd02c with an
empty ``build/``, made and signed off both revisions. Commit 0d8b351, the
flags' buffers, was checked out while the slice of revision ``stop`` was being
routed, before the top's change script ran. The base slice and the base top
came out bit for bit equal to the previous build's, and so did their sign-off
figures. The top's change added 29 cells by the script's count
(30 by sign-off's, which also counts the renamed header register) and moved none, and its full route ended clean after
49 passes in 69 minutes.

=============================  ==============  ==============  ==============
Figure                         base top        first change    final change
=============================  ==============  ==============  ==============
cells added, moved             none            13, 0           30, 0
setup at SS                    +23.7 ps        +0.2 ps         +19.1 ps
hold at FF                     +2.7 ps         +1.4 ps         +2.5 ps
slew misses                    0               3 pins, 1 net   0
route violations               0               0 after 47      0 after 49
verdict                        PASS            FAIL            PASS
=============================  ==============  ==============  ==============

The whole run took five hours and twenty minutes. The base revision's layouts were made in two
hours and ten minutes, its sign-off and revision ``stop``'s layouts then ran side by side for
one hour and forty minutes, and revision ``stop``'s sign-off took the rest.

``signoff run --release`` then passed at every level on these layouts, the
base slice on 29 checks, the base top on 30, the slice of revision ``stop`` on
30 and its top on 31. In this run ``make signoff`` wrote every own check's log
of revision ``stop`` to ``build/signoff/.log``, since the shell read
``$check_stop`` as one unset name. The pass list and each check's results
under ``build/checks/stop`` were whole, and the name is fixed after the run.
