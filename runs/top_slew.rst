Top slew on long select nets
============================

The closure build's top missed the slew limit of 0.32 ns on 170 pins in
sign-off, up to 0.377 ns at SS and 0.395 ns at FF. Nearly all were select
inputs of the window cutters' multiplexers (124 on ``cutter[6]``). Each select
net fans out to over a hundred multiplexers on long M2 and M3 wires, driven by
a buffer that switches in 70 to 150 ps.

Cause
-----

The flow repairs slew on global-route estimates. On these nets the estimates
read as little as half the slew that extraction gives, so the flow saw only
one pin over the limit on the same database.

=============================  ===================  ==================
Pin                            Global route, SS     Sign-off, SS
=============================  ===================  ==================
``cutter[6].cut/_2162_/B``     195.9 ps             377.2 ps
``cutter[6].cut/_3314_/B``     246.5 ps             350.7 ps
``cutter[6].cut/_2947_/A2``    263.4 ps             330.9 ps
``place7287/A``                297.2 ps             336.2 ps
=============================  ===================  ==================

The routed-database stage that should have caught them read nothing either.
Its extraction, run in a session with two corners defined, never reached the
timer: every net read without wire capacitance.

::

    Net smp_in_data[197]
     Wire capacitance: 0.00

Written as SPEF and read back, the same extraction gives sign-off's figures on
the same layout, 170 slew misses and setup +6.0 ps at SS.

Fix
---

After global routing the top now runs ``repair_design`` once more, with a slew
margin of 40%, so that the estimate aims at 192 ps. On the closure build's
global route that repaired 413 nets with 588 buffers and brought every pin of
the table under 190 ps by estimate. A margin of 50% added 1,525 buffers and
cost 13 ps of setup, so 40% stands.

The routed-database stage now reads its extraction through a SPEF, repairs
slew as well as hold, and judges hold only between registers and blocks. With
both corners in one session, a port's budget takes the slow corner's tree
latency at the fast corner too, and paths into the slices' views read hold up
to 10 ps below sign-off's. The top's hold repair there acts only below -20 ps.

A change on the routed database cannot route only its own nets in this
OpenROAD. With the 134 touched nets of a trial repair unrouted and every other
wire kept, the router reached 1.83 million markers by the end of its first
pass, after 17 minutes, and then crashed.

::

    Completing 100% with 1833629 violations.
    Error: checkConnectivity break, net smp_in_data[228]
    Segmentation fault

The stage therefore unroutes every signal net and routes again from the guides,
as the hold stage did before.

Result
------

The build from an empty ``build/`` took the top through the new repair after
global routing, which placed 598 buffers on 415 nets and resized 72 cells.
Global routing had no overflow, and detailed routing ended clean in 69 minutes
on eight threads. The routed-database stage then read no slew miss and nothing
to repair.

::

    [INFO RSZ-0038] Inserted 598 buffers in 415 nets.
    eco: func mode before repair, setup 23.7 ps, hold -6.7 ps, 0 slew misses
    ECO DONE: nothing to repair

==============================  ==================  ==================
Figure                          closure build       build from empty
==============================  ==================  ==================
slew misses, sign-off           170                 0
worst slew, SS                  0.377 ns            under 0.32 ns
top setup, SS                   +6.0 ps             +23.7 ps
top hold, FF                    +3.1 ps             +2.7 ps
flat setup, SS                  +6.0 ps             +23.8 ps
flat hold, FF                   +1.4 ps             +2.7 ps
hierarchy skew, SS              69.5 ps             66.5 ps
top cells of its own            44,057              44,655
top verdict                     OPEN, electrical    PASS, 29 checks
==============================  ==================  ==================

The slice came out of the same build bit for bit equal to the closure build's,
since its flow and thread count had not changed.
