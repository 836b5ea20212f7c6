First full pass
===============

The slice went from the scan netlist through the clock tree, routing and GDS
to a whole sign-off run, at commit 252b268. The top went through its clock
tree and routing with the same flow, but without the reset budgets of commit
b3bbd44 (see below), and its final stage had not ended when this record was
written. ``make signoff`` has therefore not completed a run,
and the slice's sign-off was run on its own.

Slice
-----

The slice's tree has five levels of ``BUFx12`` and 231 leaf buffers for 3,241
flops, and its register files hang on buffers of their own (see the record on
scan insertion and the slice's clock tree). Global routing had no overflow,
with 37% of M3 and 16% of M4 in use, and detailed routing ended clean after
26 minutes on six threads.

::

    [INFO GRT-0018] Total wirelength: 174360 um
        Completing 100% with 0 violations.
    Total wire length = 134000 um.

The first sign-off run of the routed slice found three register files without
a clock (a fault of the first climbing loop) and one hold miss of 1.4 ps at
FF on ``ctl_swp_addr[0]`` to ``sweep_step[0]``. After the loop was mended, and
with ``BUFx4`` register file buffers, hold passed at every corner and mode.

A hold stage on the routed database was tried for such misses. Its own
extraction saw -17.9 ps (the flow's mode times the scan paths against the
functional period) and repaired to the 10 ps margin, but its detailed route of
the whole database reached 529,307 violations at 80% of the first pass and
was stopped. The cause is not yet found, and the stage is kept out of the
chain.

Top
---

The top's tree builder took the slices' clock pins and the 24 clock gates as
macro sinks, with the slices' insertion delay from their timing views, and
built a seven-level register tree of 301 leaf buffers for 5,313 flops. Hold
repair after the tree inserted 3,955 buffers for 2,375 endpoints, most of them
scan shift paths and the west inputs, and 890 more after global routing.
Global routing had no overflow, at 14.9% usage. Detailed routing started from
14,873 violations after its first pass, had 2,952 after the third and none
after the 26th, in 2 hours 10 minutes on seven threads.

::

    Completing 100% with 0 violations.
    Total wire length = 500508 um.
    Elapsed time: 2:10:21[h:]min:sec. CPU time: user 46496.01 sys 715.55 (603%).

Two constraint faults came up on the way. The placement gate stopped on 7,004
unconstrained scan enable pins, because a full false path from ``scan_en`` in
the flow's mode removed their bound; ``scan_en`` is now bounded by the 10 ns
shift period with no hold check. After the tree the reset bound read -389 ps,
because the resets' input delay held the mean clock arrival and the bound
counts from the port. In the functional modes the resets now count from the
clock edge (+670 ps after the tree). The top's layout was built before that
change reached it, so its flow repaired against the older reset budget, and
the rebuilt top will differ on the reset paths.

Sign-off and own checks
-----------------------

The slice's sign-off run passed 26 checks. Apart from the list of open items,
which still held a row for the record check, only the static drop failed:

::

    fail drop/VDD: 1.341 % (at most 1), 9.39 mV at clkbuf_macro_15031 (43.713, 165.51)
    fail drop/VSS: 1.1473 % (at most 1), 8.03 mV at clkbuf_macro_15031 (43.713, 165.78)
    figures: ... cell_area_um2=3581.6 ... power_mw=86.171 period_ns=0.941 setup_slack_ns=0.10619 hold_slack_ns=0.003775

.. list-table::
   :header-rows: 1

   * - Slice figure
     - Register files on ``BUFx12``
     - Register files on ``BUFx4``
   * - setup slack at SS
     - +102.6 ps
     - +106.2 ps
   * - hold slack
     - -2.5 ps, then -1.4 ps at FF
     - +3.8 ps
   * - static drop on VDD
     - 1.393%
     - 1.341%
   * - gate-level runs
     - failed (unclocked register files, and an assertion before reset)
     - 18 of 18 pass

The smaller buffer lowered the drop by only 0.05 points, so the cause is the
grid where the buffer stands, beside the east register file column's halo,
and not the buffer's current. The slice's own checks on the routed netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation
     - pass, chains of 1,620 (direct) and 1,621 (inverted) flops
   * - four-state reset simulation
     - pass, ``swp_valid`` known from release
   * - targets (slice part)
     - utilization 53.6%, skew 26.6 ps at SS, SLVT 22.6%

On the placed top with the routed slice, the scan shift simulation passed on
all 20 chains (longest 2,296 flops), and the four-state simulation measured a
constant pass-through latency of 4 cycles but failed its X check. There
``lnk_valid`` and ``lnk_last`` become unknown from 253 ns, because
``sweep/reserved[2]`` and then ``pack/step[1]`` have next-state gates that read
their own outputs. Forced to either value during reset, the next state of
``sweep/reserved[2]`` is 0, so the logic resets and only zero-delay
simulation cannot resolve it.
