Slice views against flat timing
===============================

Flat timing of the first routed top missed hold on the slices' outputs into
the top's adder, where the top with the slices' fast view had met it.

::

    Startpoint: slice6/sweep/swp_data[34]$_DFF_P_
    Endpoint: adder/word[418]$_DFF_P_
       9.93  338.55 v adder/word[418]$_DFF_P_/D
     -14.44   slack (VIOLATED)

The views were already written one corner a session and from constraints
without a driving cell, and the fast view's arc from ``clk`` to ``swp_data[34]``
read 205.3 ps at the top against 168.6 ps flat. The slice alone puts 59 ps of
that on one wire. The output buffer sits at y = 123.7 um and its pin is on the
south edge, so the port net has a 2,328 ohm segment and about 17 fF on the
port node, 11.7 fF of it coupling to a neighbour.

Flat timing lost that capacitance. It read the top's SPEF and then each slice's
with ``read_spef -path``. The reader joins a port net's resistance to the top
net, but it keeps a coupling only on nodes of the net it is reading, and the
port node belongs to the top's net. Of the 23.46 fF in the SPEF, flat timing
kept 7.32 fF. Forty of a slice's 67 outputs lost more than 0.5 fF each.

The flat check now writes one SPEF for the whole design. Each top net that
reaches a slice pin carries the slice's port net too, joined at that pin, and
the check compares each stitched net's wire capacitance with the SPEF's total.
On the first routed top it stitched 1,614 nets, and all matched.

Hold at FF in the functional mode, on the first routed top and the slice of
that build, in ps:

================================  ===========  ===========  ============
Endpoint (start)                  Flat before  Flat after   Top, views
================================  ===========  ===========  ============
adder/word[418] (swp_data[34])    -14.44       +21.23       +23.88
adder/word[433]                   -13.03       +29.34       +33.35
adder/word[432]                   -12.28       +12.71       +15.25
adder/word[437]                   -11.94       +14.48       +16.57
adder/word[427]                   -11.44       +36.47       +39.79
================================  ===========  ===========  ============

Flat timing and the views now agree within 2.1 to 4.0 ps on these paths, flat
being the lower. At the slices' inputs they do not. The hold check at slice4's
``ctl_swp_addr[8]`` reads +7.8 ps in the view and -8.1 ps flat, since the
view's one table a check does not hold the earliest path through the slice.
The top's flow therefore repairs hold at the slices' clock pins with 16 ps
more uncertainty than the rest, and its west inputs with 15 ps more, since
``rec_in_data[81]`` lost 10 ps between the flow's parasitics and extraction.
