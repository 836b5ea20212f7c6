Saturation stop ECO
===================

Revision ``stop`` is made from the base revision's routed databases by
``make slice-stop``, ``make slice-stop-views`` and ``make top-stop``
(``flow/eco_stop.mk``). Each level's script edits a copy of the base
``6_final.odb``, legalizes the new cells among locked ones, routes the touched
nets again and writes ``6_1_fill.odb`` of the flow variant ``stop``, from which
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

Detailed routing ended with no violation in 13 minutes on four threads, about
as long as the base slice's whole route. A first run put ``ctl_stop`` straight
into an AND gate, which sign-off's ``electrical`` check failed
(``ports meet logic with no buffer or pad between: ctl_stop``).

==================================  ============  ============
Figure                              base          stop
==================================  ============  ============
cells added, moved                  none          41, 0
spares used                         none          11 of 48
flow setup, extracted               +129.6 ps     +130.3 ps
flow hold, extracted                -4.9 ps       -5.4 ps
sign-off setup at SS                +102.2 ps     +101.3 ps
sign-off hold                       +9.7 ps       +9.6 ps
nets rerouted                       none          174
route violations                    0             0
==================================  ============  ============

In the flow's extraction the new paths keep at least 268 ps of setup, and the
write enables keep their base hold (3.2 ps at worst, on base paths). The scan
links behind the new flops keep 14.2 ps of hold, up to 15 ps less than
before. Sign-off on the ECO slice passes ``equiv`` against the patched
sources' netlist, and ``slack``, ``clocks``, ``electrical``, ``routing``,
``drc``, ``lvs``, ``grid``, ``placement`` and ``structure``. Its ``frozen``
check lists the four flags as new sinks of the clock tree, since the base
layout had no such flops.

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
slice0   +363.9 ps       +214.7 ps         +246.4 ps
slice1   +417.1 ps       +222.1 ps         +254.2 ps
slice2   +440.3 ps       +264.6 ps         +225.4 ps
slice3   +492.7 ps       +301.6 ps         +193.7 ps
slice4   +493.1 ps       +336.2 ps         +155.1 ps
slice5   +471.7 ps       +309.7 ps         +179.8 ps
slice6   +550.1 ps       +288.2 ps         +200.0 ps
slice7   +466.7 ps       +297.3 ps         +195.3 ps
=======  ==============  ================  =================

Before the repeaters the downward leg kept +55.1 ps at ``slice0``, with one
``INVx2`` driving all eight pins. The change adds 12 cells and moves none.

With only the touched nets unrouted, detailed routing stopped 18 minutes in on
a pin that the change had not touched:

::

    [ERROR DRT-1231] Pin samples/cut_next\[298\]$_DFF_P_/SE does not have access point

Every signal net of the top therefore loses its wires and is routed again from
its guides, as the base revision's hold repair on the routed database does.

At the end of this session the top's route was still running, so the top of
revision ``stop`` has no database and no sign-off run yet. The slice of
revision ``stop`` gives SIGNOFF PASS on all 29 checks, with 41 cells added and
none moved, the outline and the clock tree unchanged apart from the listed new
sinks, setup +101.3 ps at SS and hold +9.6 ps at FF. Its layout was made by
these scripts on four threads.
