First full pass to GDS
======================

The placement of this session's build (RTL of commit 4329eaa, flow of commit
a0c16dc and later) went through the flow's clock tree step with repair,
global route, detailed route, fill and GDS, on 12 threads, and then through
the whole sign-off run. This record follows the stages in order.

Clock tree and repair
---------------------

The tree is variant v7 of the record "Clock tree step of the flow", with the
chains stitched again in clock arrival order. The hooks reported:

.. code-block:: text

   Clock gates: 727, copies added: 613
   Scan order: 24 chains, 116 shift path buffers removed
   [INFO RSZ-0038] Inserted 715 buffers in 226 nets.
   [INFO RSZ-0094] Found 39 endpoints with setup violations.
   [INFO RSZ-0046] Found 3991 endpoints with hold violations.
   [WARNING RSZ-0066] Unable to repair all hold violations.
   Took 1718 seconds: repair_timing -setup_margin 0 -hold_margin 0 -repair_tns 100 -verbose
   worst slack max -84.818
   worst slack min -268.651

The last two lines come from the flow's session, which holds both corners.
There the divided clocks take the slow corner's latency up to their divider
gates at the fast corner too, so the hold checks into clk_half and clk_qtr
registers and into the two table SRAMs read up to 350 ps short, and the
repair spent most of its 29 minutes on them (the table SRAM's write data
inputs led its list for most of the run). Read again in one session per
corner, as sign-off reads it, the repaired database has:

.. list-table:: After the tree and repair, placement parasitics
   :header-rows: 1

   * - Corner
     - Setup endpoints failing
     - Worst setup slack
     - Hold endpoints failing
     - Worst hold slack
   * - SS
     - 1
     - -0.1 ps
     - 0
     - +2.4 ps
   * - FF
     - 0
     - +271 ps
     - 27
     - -4.1 ps

The hold margin of 15 ps that the flow had first was dropped: with it the
repair took 17,041 endpoints, nearly every shift path, and gained a few
buffers a minute (a first attempt that we stopped).

The clock report at this stage (``make clock-report`` on 4_1_cts.odb,
placement parasitics) gives the same tree figures as variant v7. One
crossing pair reached 130 ps, from a clk_half flop to the late clk_core flop
``sample_start`` of gather 1; it was a shift path that the new chain order
had made, and the report now leaves shift paths out of the crossing pairs.

Global route
------------

Global route took 20 minutes and ended without overflow, after nine extra
iterations had removed the overflow of the first pass. The clock nets take
M6 and M7, which carry 16.3% and 0.9% of their capacity.

.. code-block:: text

   Total         14856128       2281558           15.36%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1589647 um
   [INFO GRT-0014] Routed nets: 152101

The flow's repair after global route is off, so the netlist that detailed
routing takes is the one repaired after the tree.

Scan flush after the new chain order
------------------------------------

``scripts/scan_flush.sh`` on 4_1_cts.odb, whose chains were stitched again by
clock arrival, shifted the patterns through all 24 chains (245 s, PASS):

.. code-block:: text

   chain 23: 1349 flops, 122 shifts checked on scan_out[23]
   Run time: 245 s
   PASS

The script failed once on the way, before any simulation, because it passed
a relative work folder to OpenROAD after changing into it; the folder is now
made absolute.

Logic checks on the netlist after global route
----------------------------------------------

Detailed routing keeps the netlist, so the checks that read only the netlist
ran on 5_1_grt.odb while the router worked, with ``signoff run --only
gatesim,equiv,rtl,structure,crossings,size -D stage=5_1_grt``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   FAIL  structure    4 of 6 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 268 s
   FAIL  crossings    6 of 7 items passed, 290 s
   PASS  rtl          7 of 7 items passed, 1431 s
   FAIL  gatesim      0 of 22 items passed, 2097 s

- structure: ``llr_lanes[0]`` is constant and ``apb_paddr[1:0]`` is unread.
  Both are true of the design (a beat carries four, two or no lanes, and
  every register is a word), so both are listed under ``[[allow]]`` with
  that reason.
- crossings: the entry that listed the two resets as scheme ``other`` in
  shift mode matched nothing once scan was in the netlist, and was removed.
- gatesim: every test failed from all ones, and passed from the three random
  starts. Sign-off fills the bench's variables too, and the filled start flag
  let the APB driver begin its first write while the core was still in
  reset, which the block answers with ``apb_pslverr`` as specified. The flags
  are now set to 0 at their declarations, and the synthesized netlist then
  passed ``core_reset`` from all ones when run by hand from sign-off's
  command file.

The same checks, run again on 5_1_grt.odb with the corrected configuration
and bench, gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 75 s
   PASS  crossings    6 of 6 items passed, 166 s
   PASS  gatesim      22 of 22 items passed, 2532 s

gatesim ran every bench test on the synthesized netlist and on the netlist
after global route, from three random starts and from all ones.

``signoff run --early`` on 4_1_cts.odb (ideal clocks, no parasitics) passed
its sdc, constrained, exceptions and placement checks, with about 132,400
timed endpoints and 12 exceptions.

Detailed route
--------------

Detailed routing started at 13:11 on 12 threads. Its first iteration took
50 minutes and 39 GB at its peak, and ended with 56,374 violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56374.
   [INFO DRT-0267] cpu time = 09:04:02, elapsed time = 00:50:19, memory = 35299.96 (MB), peak = 39273.68 (MB)

Most of them lie on M2 and M3, the layers of the cell pins; the clock layers
M6 and M7 hold about 160:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   2981      0    640      0    285      0      8      0      6      0      0
   Metal Spacing       32   1326      0   2798      0    308      0     33      0      8      0      0
   Short                0   6028    320   1833     58    447     22     84      8     96      4      2
   eolKeepOut           0  18051      0   2261      0   1265      0     36      0     18      0      0

We stopped it early in the second iteration, since it could not reach GDS
and a whole sign-off run within the working session, and the machine was
needed for a CI run on a clean clone before landing. So this pass has no
routed database, no GDS, no extracted timing, no IR drop, no DRC or LVS and
no whole sign-off run. These are the next work. Whether the router's
violations clear, and in how many iterations, is not known.

The same global route database was routed to the end in the next session;
the record "Routed block, GDS and the first whole sign-off run" follows it
from there.
