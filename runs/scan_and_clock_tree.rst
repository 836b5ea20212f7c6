Scan insertion and the slice's clock tree
=========================================

Scan
----

OpenROAD cannot swap a flop for a master with other pins (``ODB-0045
Failed(termSize) to swap``), so the scan script makes every ``DFFHQNx*`` flop
again as the ``SDFHx*`` flop of the same drive and Vt, under its name and in
its module, right after the floorplan. A second script stitches the chains
after the first global placement. Each clock's flops are cut into equal shares
from west to east, and each share is ordered out along one half of its region
and back along the other, so that both ends of a chain lie near the south
edge, where the scan ports are.

.. list-table::
   :header-rows: 1

   * - Level
     - Scan flops
     - Chains
     - Flops a chain
     - Kept off the chains
   * - slice
     - 3,241
     - 2 (clk)
     - 1,620 and 1,621
     - none
   * - top
     - 6,969
     - 3 (clk), 1 (lnk_clk)
     - 2,295 to 2,296, and 83
     - 30 synchronizer flops

The synchronizer flops have an asynchronous clear and no scan twin, so they
stay off the chains. The floorplan check traces every chain through the repair
buffers from its scan input to its scan output, and at the top across each
slice to the matching output.

Placed timing with scan flops
-----------------------------

Setup at SS with ideal clocks, 5% OCV and 28 ps of uncertainty, after
placement (commit 4a972f6 for the slice, f0136ab for the top's constraints):

.. list-table::
   :header-rows: 1

   * - Level
     - Before scan
     - With scan flops
     - Worst path
   * - slice
     - +153 ps
     - +123 ps
     - ``interp_fir`` first multiply stage
   * - top
     - +30 ps
     - +50 ps
     - ``smp_out_valid`` output budget

In the flow's own mode, where ``scan_en`` is free, the slice's worst path was
the ``scan_en`` fan-out to the scan enables at +61 ps. At the top the first
placement had -987 ps and a TNS of -1,212 ns, from two faults in the
constraints. Chain 19 shifts ``lnk_clk`` flops but its ports had ``clk``
budgets, and ``scan_en`` was timed into ``lnk_clk`` flops as a crossing.

::

    scan_out[19] (output)                621502.44 622276.69 -774.22 (VIOLATED)
    link/lnk_data[4]$_SDFFCE_PP1P_/SE    15919.68  16906.84  -987.16 (VIOLATED)

Chain 19's ports now count from ``lnk_clk``, and in the flow's mode the
``scan_en`` fan-out is bounded by one 10 ns shift period with no hold check.
The top figure above was read with the corrected constraints.

Register file clock branch
--------------------------

The stock tree builder put the register files on the register tree's leaves.
Their inputs then needed 1,081 hold buffers at CTS (768 endpoints, most of them
register file data and mask pins), because a register file wants about 50 ps
of hold at every corner.

The register files' clock pins are now taken off the clock net before the tree
is built. Afterwards each register file gets a buffer of its own beside its
clock pins, fed from the input of its nearest leaf buffer and moved up one
level at a time, at most two, until it arrives 30 ps ahead of the flops' mean.
With ``BUFx12`` buffers the register files arrived 12 to 46 ps ahead:

::

    clock tree: flops' mean arrival 291.8 ps, register files aimed at 261.8 ps
    clock tree: point\[0\].macro\[0\].ram/macro from clknet_1_0_0_clk, arrival 250.3 ps
    clock tree: point\[3\].macro\[0\].ram/macro from clknet_1_1_0_clk, arrival 280.4 ps

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold endpoints at CTS
     - Hold buffers at CTS
   * - register files on the leaves
     - 768
     - 1,081
   * - register files on their own ``BUFx12``
     - 289
     - 509
   * - register files on their own ``BUFx4``
     - 309
     - 508

The first version of the climbing loop disconnected the buffer's input when
the third level was still late, which left three register files without a
clock. sign-off found it as undriven buffer inputs, unclocked register file
pins and 432 unconstrained endpoints, and the loop now keeps the highest level
and stops the flow if any register file is left unclocked.

sign-off's static drop then peaked at a ``BUFx12`` register file buffer
(1.39% on VDD and 1.21% on VSS against the slice's 1%), so the buffers became
``BUFx4``. The weaker buffer drives the long wire from the level-1 net more
slowly, and the register files now arrive between 2 ps ahead of the flops'
mean and 31 ps behind it (290 to 322 ps against 292 ps). The hold buffer count
hardly changed. The plan's 30 ps lead is therefore not met in this run, and a
buffer placed at the level-1 net's driver instead of at the register file is
the next thing to try.
