Packed floorplan and leaf-driver clock tree
===========================================

The routed block of the first full pass read 566 ps mean and 701 ps at most
of clk_core insertion at SS, 210 ps of skew, 321 ps of slew on gated register
clock pins and 111 ps of port register skew. Its logic spread over 670 um of
the strip and its tree was rooted 345 um from the port. This run packs the
macros and logic into the western 435 um, hangs every register from a leaf
driver of its own cluster, and reaches the tree from the port over a trunk of
LVT buffers. It was judged at the clock tree step, with placement parasitics,
before anything was routed. RTL unchanged since commit 4329eaa.

Trunk segment
-------------

``scripts/trunk_segment.tcl`` places chains of five LVT clock buffers at
fixed spacings, estimates the wire as M7 at double width (half the layer's
resistance, its capacitance unchanged) and reports the third segment at SS:

.. code-block:: text

   buffer                 spacing_um   delay_ps ps_per_100um    slew_ps
   BUFx12f_ASAP7_75t_L         150       42.9       28.6       45.9
   BUFx12f_ASAP7_75t_L         200       54.5       27.3       67.6
   BUFx16f_ASAP7_75t_L         150       43.8       29.2       42.3
   BUFx16f_ASAP7_75t_L         200       55.2       27.6       63.2
   BUFx24_ASAP7_75t_L          150       47.0       31.3       40.4

The insertion budget in the specification (Physical plan, Clock tree) is
built on 29 ps per 100 um at a 150 um spacing.

Floorplan
---------

The symbol buffer pairs stand from x = 24 um, the estimate table at the east
end with the estimator column west of it and the user table under symbol
buffer 7. A hard blockage east of 434 um holds global placement west of it.
The first two tries stopped in detailed placement: with the estimate table in
the middle a repair buffer left over a symbol buffer was more than 500 sites
from a free row (DPL-0036), and with the table at the east end the tap cells
under the blockage counted as off their rows (DPL-0004, 3,843 cells). The
blockage now comes out ahead of detailed placement, and its maximum
displacement is raised. Floorplan check on the placed database of variant
``c2``:

.. code-block:: text

   utilization 39.6% (cells 19921 um2, macros 27135 um2), target 52%
   local density: worst 57.7% at x 60 to 80, y 140 to 160 um, 0 of 940 windows over 70%
   clock reach: farthest sink 489.9 um from the clk_core pin (u_table_unit.u_estimate_table.u_sram), limit 690 um

The same check on the first full pass's placement read a reach of 735 um and
failed.

Clock tree
----------

The pre hook cut every register group into clusters of at most 16 within
20 um: 727 clock gates with 3,410 copies, 372 leaf buffers for free
registers, and 56 port clusters (2 FFT, 33 LLR, 4 APB, 17 scan-out). Each
driver was sized by its estimated load (1,408 ICGx1, 1,713 ICGx2, 1,014
ICGx4, 2 ICGx8DC, 313 BUFx4, 51 BUFx5, 8 BUFx10). The trunk took three
BUFx16f from the port to the centre of the drivers, and the tree builder saw
5,027 sinks, with 554 leaf buffers and a depth of three to four.

The tree was built and first reported with a 40 ps transition on the
clock ports in place of the port driver, a constraint that sign-off's sdc
check refused afterwards (the specification's BUFx2 drives every input).
The table gives the clock report of the same database with the committed
constraints, whose port driver adds 25 ps at SS and 8 ps at FF to every
arrival and changes nothing else.

.. list-table:: Register clock arrivals from the clock report, placement parasitics (ps)
   :header-rows: 1

   * - Figure
     - First full pass, routed, SS
     - c2 at CTS, SS
     - c2 at CTS, FF
     - Target
   * - clk_core insertion, mean / max
     - 566 / 701
     - 367 / 400
     - 236 / 262
     - 350
   * - clk_core skew
     - 210
     - 72.5
     - 56.1
     - 80
   * - clk_half and clk_qtr insertion, max
     - 590 and 560
     - 380 and 378
     - 247 and 246
     - 420
   * - clk_half and clk_qtr skew
     - 35 and 14
     - 38 and 27
     - 30 and 24
     - 80
   * - root-to-divided mismatch, clk_half and clk_qtr
     - 73.5
     - 36.4 and 26.4
     - 27.9 and 20.9
     - 80
   * - SRAM clock arrivals
     - 
     - 377 to 394
     - 
     - 

Only clk_core's insertion at SS misses, by 17 ps on the mean and 50 ps at
most. The latest register is in bank 2 of the map registers at x = 48 um:
its clock runs east on the trunk to the tree's root at x = 197 um (142 ps
with the 40 ps transition) and back west through four levels of
BUFx16f, two of them at 55 to 80 ps because they drive 9 to 17 loads over
40 to 65 um with the clock wire estimated at M7's single width. The
placement estimate does not see the double width of the upper levels.

Three attempts at the insertion
-------------------------------

Each started from the same placed database and ran the clock tree step
without repair, then the clock report at SS, all with the 40 ps
transition on the clock ports, so the committed constraints add 25 ps to
each figure.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - clk_core mean / max
     - Skew
   * - c2
     - as above, buffers every 150 um
     - 342 / 375
     - 72.5
   * - ex1
     - leaf clusters of 10 within 30 um in the tree builder
     - 344 / 387
     - 87.1
   * - ex2
     - buffers every 80 um
     - 344 / 368
     - 61.2
   * - ex3
     - two taps, each strip's tree hung from its own tap buffer
     - east tap mean 390, west tap mean 298, before balancing
     - 

The second tap did not shorten the way: the east strip's own tree took as
long as the whole one, so ex3 was stopped before its taps were balanced.
On the first floorplan the leaf drivers alone took the insertion from
536 ps mean (record "Clock tree step of the flow") to 439, and the trunk
left it at 450 (both with the port driver); the packed floorplan took it to
367. The best maximum is 367.5 ps with the transition (ex2), about 393 ps
with the committed constraints, against 350 ps at SS; the target is met at
FF. It stands in the pending list.

Repair after the tree
---------------------

The post hook repaired slew and setup with both corners loaded (worst setup
+0.8 ps after it). Hold was then repaired in one session per corner
(``make cts-hold``), since with both corners loaded the divided clocks take
the slow latency at the fast corner too. The first hold session stopped at
once on a wrong constraints file name and was run again.

.. code-block:: text

   Hold repair slow before: setup endpoints 23, worst -50.1 ps; hold endpoints 955, worst -171.2 ps
   Hold repair slow after: setup endpoints 23, worst -50.0 ps; hold endpoints 0, worst 4.4 ps
   Hold repair fast before: setup endpoints 0, worst 293.1 ps; hold endpoints 3708, worst -83.4 ps
   Hold repair fast after: setup endpoints 0, worst 293.1 ps; hold endpoints 0, worst 2.5 ps

The slow session inserted 1,640 hold buffers and the fast one 12,246. At FF
the misses were almost all on the symbol buffers' write data (eight
endpoints for each of the 256 bits, 2,048 in all) and address pins, whose
typical-only view asks for about 50 ps of hold, with 100 on scan inputs and
5 on D pins. Scan reordering left 31,092 shift hops, mean 5.1 um, longest
236.8 um, 182 over 40 um.

Global route
------------

Global route ran with the slow corner alone (``CORNERS=slow``), so that its
repair saw no fast-corner latency on the divided clocks. No layer overflowed,
and the routing resources are lightly used:

.. code-block:: text

   M2             2393971        484505           20.24%             0 /  0 /  0
   M3             3228702        747431           23.15%             0 /  0 /  0
   M4             2484464        375656           15.12%             0 /  0 /  0
   M5             2674874        118863            4.44%             0 /  0 /  0
   M6             1964150        209221           10.65%             0 /  0 /  0
   M7             2103314         11141            0.53%             0 /  0 /  0
   Total         14849475       1946817           13.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1395209 um

repair_design fixed 73 slew misses with 133 buffers. repair_timing started
at -39.7 ps on 29 endpoints (writer positions of the gathers, the demapper's
chain, the equalizer's sums) and ended with none, and found no hold miss:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -39.717 | ... |     29 |
    final |       0 |      23 |       19 |      0 |     0 |    +0.0% |    0.189 | ... |      0 |

The design area is 46,925 um2 with the macros. Detailed routing started from
this database.

Detailed route stopped by the memory limit
------------------------------------------

Detailed route of the global route database ran alone on the machine with
12 threads. Pin access took 15.6 min at 2.9 GB. The router's memory stood
at 4.8 GB when routing began and rose with its workers, to 28.7 GB at 10%
of the first iteration and 47.0 GB at its peak. The first iteration ended
with 54,915 violations after 45 min, and the kernel stopped the router in
the second at 49.0 GB, after 1 h 16 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54915.
   [INFO DRT-0267] cpu time = 08:17:52, elapsed time = 00:44:45, memory = 43673.76 (MB), peak = 47043.16 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 10% with 54915 violations.
       elapsed time = 00:09:55, memory = 45777.03 (MB).
   Command terminated by signal 9

A second start from the same database on 6 threads, beside the clock tree
runs below, used the same memory at the same points and took twice as
long, so it was stopped there:

.. list-table:: Router memory in the first iteration
   :header-rows: 1

   * - Threads
     - at 10%
     - at 20%
     - elapsed at 20%
   * - 12
     - 28.7 GB
     - 35.3 GB
     - 9.3 min
   * - 6
     - 27.7 GB
     - 34.1 GB
     - 18.9 min

The memory does not come with the router's threads, so fewer threads will
not bring it under 40 GB, and what holds it is not yet known. The first
iteration's violation count equals the first full pass's (56,374), although
global route used only 13% of the resources here, so neither the count nor
the memory is set by congestion.

Hold buffers in the pair channels
---------------------------------

The floorplan check on the global route database fails its density bound:

.. code-block:: text

   local density: worst 96.6% at x 70 to 90, y 130 to 150 um, 30 of 940 windows over 70%

The worst windows lie in the 20 um pin channels between the symbol buffers
of each pair, where the 13,886 hold buffers of the two hold sessions stand
by the SRAM inputs that asked for them (at placement the worst window was
57.7%). Each of the 2,048 write data pins needs about 55 ps of hold (50 ps in
the typical-only view, derated 10%) against a write register clocked on the
same level of the tree. These crowded channels are the likely cause of the
router's 54,915 first-iteration violations, and a likely cause of its
memory. The same check also found the hold buffers without supply
connections, since the hold sessions did not run global_connect (the flow's
final report connects them); they now do.

A fourth variant (c5) tried to take the SRAM clocks one level up the tree:
each SRAM's driver took its clock from the input of the tree buffer that
fed it and was sized up to BUFx16f or ICGx8DC. The SRAMs then clocked 321
to 349 ps at SS against 351 to 369, but the hold sessions did no better:

.. list-table::
   :header-rows: 1

   * - Session
     - c2 endpoints, buffers
     - c5 endpoints, buffers
   * - SS
     - 955, 1,640
     - 748, 1,341
   * - FF
     - 3,708 (worst -83.4 ps), 12,246
     - 3,959 (worst -92.7 ps), 12,436

The change was taken out again. Its first slow session also stopped in
detailed placement (DPL-0036, three hold buffers beyond the default 500-site
displacement), so the hooks now pass the flow's larger maximum
displacement. c5 also carried a new scan order, nearest leaf first and
nearest flop first within each arrival step, which left 31,092 hops at a
mean of 3.5 um (5.1 before), 116 over 40 um (182) and the longest at
260.9 um (236.8); its floorplan check traced all 24 chains (31,116 flops).

Time and memory
---------------

Floorplan 2.6 min, global placement 13.3 min (2.9 GB), resizing and detailed
placement 4.3 min, clock tree step 10.8 min (3.2 GB), hold sessions 16 min,
global route with its repair 23.1 min (4.3 GB), on 5 to 10 threads with
other runs beside them.

Not checked here
----------------

Every figure above rests on placement parasitics and on the SRAMs'
typical-only views, so the SRAM figures are estimates. Routing, extraction
and sign-off follow in the record of the routed block.
