Stock clock tree and global route
=================================

To see how far the placed design is from routing, we took the placement of
commit a7412f9 (24 chains) through the flow's own clock tree step and global
route, in a copy of the build folder, with ``SKIP_CTS_REPAIR_TIMING=1`` and
``SKIP_INCREMENTAL_REPAIR=1`` (ORFS targets ``do-cts do-grt`` on 5 threads;
global route took 26 minutes). The tree is the tool's default, not the
specification's trunk.

Global route is clean, with room to spare::

   [INFO GRT-0096] Final congestion report:
   Total         14859889       1923313           12.94%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1331079 um
   [INFO GRT-0014] Routed nets: 127492

M2 and M3 carry about 20% of their capacity, M7 under 1%. No antenna
violation was reported at this stage.

Timing is not. The tree builder treated each of the 724 clock gates as a sink
with a subtree of its own and balanced them with 327 delay buffers, and the
divided clocks ended far from clk_core:

.. list-table:: At SS after the stock tree, before any repair (ns)
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - Setup WNS
     - -1.610
     - -1.639
   * - Setup TNS
     - -149.6
     - -147.2
   * - Hold WNS
     - -1.293
     - -1.263
   * - Clock skew, setup
     - 0.960
     - 
   * - Hold endpoints failing
     - 17,826
     - 15,807

So the layout routes, and the clock structure is what stands between the
placement and closure. The plan's trunk with the divider gates as leaf
drivers, and the SRAM clock pins off the macro tree, come next; a stock tree
is no base for hold repair at these figures. Detailed routing was not run.
