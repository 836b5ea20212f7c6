Closure of the base revision
============================

Both levels were built again from an empty ``build/`` with the flow of commit
f8837b9, the slice first and its views written from its final database, then
the top. The only later flow change that acted on this build is the top's
trigger for the hold stage on the routed database (commit df3e420, below).
The slice's sign-off run and the top's ran at commit 8ed01dd, the project's
own checks beside them. Every stage ran on eight threads, except the top's
detailed routing on twelve.

The slice is signed off. The top passes every check but one, the slew limit
on 170 pins, which stays open.

What changed
------------

The slice's grid gives each register file three M5 pairs and feeds the ends of
the rails between the macro columns. Its static drop fell from 1.34% to 0.43%
and the slice now passes all 28 checks. The slice's flow repairs hold with a
20 ps margin and keeps 9.7 ps at FF, inside the 10 ps that flat timing costs a
block.

The top's grid was designed again from the slices' M6 pin pattern (record Top
power grid). Its drop fell to 0.99% on VSS and 0.94% on VDD, and the deck
finds no judged marker in it.

The slices' timing views were already written one corner a session and without
a driving cell. Flat timing lost the coupling on each slice port's node, and
now reads one stitched SPEF (record Slice views against flat timing). The top
repairs hold at the slices' clock pins with 16 ps more uncertainty and at its
west inputs with 15 ps more, since those are the places where the views and
the flow's parasitics read high.

``test_mode`` gets a buffer tree before the flow's repair, since the flow holds
it by case analysis. Delay buffers bring the eight slices' clock pins within
8 ps of the latest after the tree, and hierarchy skew fell from 101.9 ps to
69.5 ps.

The register files' clock lead is derived in the plan (section on clocking)
from the macro's 50 ps hold and the read path's setup, at 10 ps ahead to 13 ps
behind the flops at SS.

Routing and the hold stage
--------------------------

Global routing had no overflow. M6 carried 25.9% of its capacity and M7 almost
nothing. Detailed routing ended clean after the sixth pass in 68 minutes, where
the first full pass needed 26 passes and 2 hours 10 minutes.

::

    [INFO DRT-0199]   Number of violations = 19171.
    [INFO DRT-0199]   Number of violations = 94.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 1:07:45[h:]min:sec. CPU time: user 30449.37 sys 766.30 (767%).

The hold stage on the routed database judged the top with the flow's own
extraction and found -48.9 ps at ``samples/word[197]``. Sign-off, on the same
layout, finds +3.1 ps at FF. The flow's extraction left the port net of
``smp_in_data[197]`` without its wire, 0.38 fF of pin load for a buffer 126 um
from the pin, where global routing had given 25.8 fF. The final stage's SPEF, extracted from the same layout, holds 25.0 fF on
that net, as sign-off's does, so the loss is in the stage's own session, which
extracts and times in one run with both corners loaded. That session also
reads no slew violation where sign-off finds 170 (below). The stage would have
repaired those paths and routed the whole top again for nothing, so the top's
trigger is -60 ps until the stage reads a written SPEF instead. The stage also could not have routed, since the router
rejects the layer flags it passed (DRT-0509). It now takes the flow's layer
settings and locks unchanged cells while new buffers are legalized (commit
fd61b71). On a copy of the slice, forced to repair, that stage's route with
only the touched nets' wires destroyed reached 233,838 markers at half of its
first pass, so it still destroys every signal wire.

Results
-------

============================  ==========================  ==========================
Class                         First full pass             This build
============================  ==========================  ==========================
slice static drop             1.34% VDD, 1.15% VSS        0.43% VDD, 0.43% VSS
slice verdict                 open on drop                SIGNOFF PASS
top static drop               5.21% VSS, 2.91% VDD        0.99% VSS, 0.94% VDD
top grid DRC, judged rules    34,639 markers in 3 rules   0
top setup at SS               +5.0 ps                     +6.0 ps
top hold at FF                -11.0 ps                    +3.1 ps
flat setup at SS              +5.0 ps                     +6.0 ps
flat hold, SS and FF          -14.0 ps, -14.4 ps          +16.3 ps, +1.4 ps
hierarchy skew, SS and FF     101.9 ps at SS              69.5 ps, 65.6 ps
``test_mode`` slew            1.263 ns                    under 0.32 ns
four-state reset of the top   outputs unknown at 253 ns   passes, latency 4 cycles
pins over the slew limit      41                          170
============================  ==========================  ==========================

The 170 pins over 0.32 ns are a new class. Most are select inputs of the
window cutters' multiplexers, 124 of them in ``cutter[6]``. Their repair
buffers switch in 70 to 150 ps, and the slew is lost on long resistive wires
that the flow's repair judged on global-route estimates. Swapping the drivers
to SLVT on the routed database, tried in a timing session on sign-off's
parasitics, left 88 pins over. The nets must be split, which takes another
detailed route of the top, and they stay in the pending list.
