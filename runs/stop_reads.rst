Sweep reads under the stop
==========================

In revision ``stop`` the update pipeline of each bank runs while the stop
holds, and only its writes are held back. A sweep read takes its word through
the same forwarding select as an update, which took the newest of the three
writes before the read that matched its word, whether the stop let that write
through or not. A read of a word in slice port cycles *t* + 9 to *t* + 11
after a window that the stop held back therefore returned the window's count,
which the counters never held, and a clearing read returned it as well before
it zeroed the word.

The result stage's written term, ``result_valid`` and not ``stop``, or a
clear, now qualifies the result stage's match and ``delay1_valid``, so a
held-back update is never forwarded from the result register or its first
copy. Whether the update in u3 is written is known only a cycle later, when it
reaches the result register. Its match therefore no longer masks the older
matches in the take flops' inputs, and u3 uses the result register only when
the result stage is written, with the older selects masked behind it.

The slice's port bench gains ``test=stop_reads`` in revision ``stop``. It
fills step 123 with three windows, raises ``ctl_stop``, offers one more window
in cycle *t* and reads step 123 in *t* + *d* for *d* from 7 to 15, plain and
clearing, each from a fresh clear. Every answered read must return 3, and the
read in *t* + 8 must be refused.

=======================  =========================================  ======
Run                      Previous patch                             Mended
=======================  =========================================  ======
``stop_reads``           12 errors, 4 at *d* = 9, 10, 11, both      pass
``random``               pass                                       pass
``sweep_meets_update``   pass                                       pass
``clear_reread``         pass                                       pass
``sweep_traffic``        pass                                       pass
=======================  =========================================  ======

With the new run, the function checks of the slice of revision ``stop``
catch all 30 drawn mutants and all 20 in control logic, with 100% of lines
and branches.

Slice change
------------

The change script finds each bank's gates by their pins, since synthesis
named none of them. In each bank it moves the written term's
``result_valid`` input to the stop-gated term that the write enables already
take, moves the u3 mismatch input of the ``take_delay1``, ``take_delay2`` and
``take_read`` gates to the result stage's mismatch, and adds five spare gates
in u3, an ``OR2`` and a ``NOR2`` on ``take_result`` and one OR on each older
select. With a single stop register at the port, placement estimates left
the new paths 145 ps short:

::

    297.4  297.4   clock network delay (propagated)
     66.0  363.4 v spare_slot_flop20/QN (SDFHx1_ASAP7_75t_L)
     52.8  416.2 v spare_slot_19/Y (BUFx4_ASAP7_75t_L)
    126.7  542.9 v spare_bank1_19/Y (BUFx4_ASAP7_75t_L)
     62.6  605.5 ^ spare_bank2_0/Y (NAND2x1_ASAP7_75t_L)
    ...
           -145.1   slack (VIOLATED)

The stop crossed 180 um of the slice within the cycle. Each bank now takes its
own copy of the stop register from its cluster's spare flops, and the input
runs up the slice instead, where the port leaves 146 ps. Sign-off's
equivalence check takes the four copies as clones of ``stop_write``. The
``NOR2`` then still took its input behind the new ``OR2``, one level too many,
and the select gates stood beside the flops and not amid their loads. Both
were mended.

A first build of this change failed the project's scan shift check on chain
1, through ``spare_bank3_8``. Ten of the select nets' buffers also drove a
scan input, so moving the buffers behind the new gates put those chains
through them. The scan inputs now move to the take flops' own outputs, and a
spare ``BUFx2`` mends the hold of each one that reads under 20 ps at
placement, three of the ten.

=================================  ==============  ===========  ===========
Slice change, new paths            One register    Four copies  Final
=================================  ==============  ===========  ===========
worst setup at SS, placement       -145.1 ps       +34.6 ps     +95.8 ps
spares used                        40              42           45
nets rewired                       88              89           102
=================================  ==============  ===========  ===========

Top change
----------

Three branches of the top's change ran 170 to 180 um of the spine from one
spare ``BUFx4`` and read 0.343 to 0.446 ns of slew at SS, against 0.32 ns. A
pin more than 150 um from its branch's buffer now takes a second spare buffer
half-way. The spine's last ``BUFx4`` serves ``saturated_east_far`` and a
``BUFx2`` each of ``stop_reset_far`` and ``stop_clearing_far``. Sign-off's
``electrical`` then passed on that top, read with the slices of the first
build of this change.

============================  ===================  ===================
Top, revision stop            One buffer a branch  Buffer half-way
============================  ===================  ===================
spares used                   26                   29
nets rewired                  48                   51
slew misses at SS, sign-off   3, worst 0.446 ns    0
============================  ===================  ===================

Sign-off
--------

Revision ``stop`` was made again at commit 900c121 from the base layouts of
the build from empty at commit c6d8ff0, which no later commit changes. The
slice's change routed its 102 nets with no blocking net, and the top's change
routed 51 and released 2 blocking nets. Both levels then passed sign-off with
every own check of revision ``stop``:

::

    SIGNOFF PASS eye_slice_stop: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS skomer_eye_stop: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's worst setup path is now one of the change, from
``result_valid`` through the written term and the u3 select into
``result_data[33]``, at +61.3 ps at SS. The top's worst setup path at SS, at
+14.3 ps, runs from the core reset's synchronizer into the sweep's frame
sequence. That path is the base revision's too, where every path has at least
+27.2 ps, and its cause is not traced.

=================================  ======================  ======================
Revision stop                      Build at c6d8ff0        Build at 900c121
=================================  ======================  ======================
slice setup at SS                  +77.2 ps                +61.3 ps
slice hold at FF                   +8.3 ps                 +8.0 ps
slice nets routed again            36                      102
slice spares used                  20                      45
top setup at SS                    +16.8 ps                +14.3 ps
top hold at FF                     +1.5 ps                 +1.4 ps
top slew misses at SS              3                       0
top nets rewired, blocking         48, 2                   51, 2
top verdict                        FAIL, ``electrical``    PASS, 30 checks
=================================  ======================  ======================

With these layouts every level then passed ``signoff run --release``:

::

    SIGNOFF PASS eye_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS skomer_eye: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS eye_slice_stop: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS skomer_eye_stop: 31 passed; not applicable: antenna, rebuilt, faults
