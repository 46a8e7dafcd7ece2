Clean build with repeated SRAM clock branches
=============================================

Question: the routed block of variant s2 lost the SRAM clock advance on its
long single-buffer branches (review row R2), and its detailed route peaked at
45.7 GB against the 40 GB bound. Does a branch with a repeater every 100 um
keep the advance, does the router stay under the bound on another allocator,
and how long does the whole flow take on 14 threads?

Commit 5218382 (flow), variant base, built from an empty build folder with
``make finish NUM_CORES=14`` on a new machine. The run was stopped as its
detailed route started and resumed from the global route database with the
flow's ``finish`` target under ``LD_PRELOAD`` of Debian's jemalloc 5.3 and
without the supply drop analysis in the final report, as the Makefile of the
next commit does. A 24 GB swap file was on.

Time and memory
---------------

.. list-table:: Stages on 14 threads
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4.2 min
     - 1.2 GB
   * - floorplan, macros, taps, grid
     - 2.6 min
     - 1.4 GB
   * - placement (global 9.8 min)
     - 16.7 min
     - 2.9 GB
   * - clock tree with its repair
     - 10.7 min
     - 3.3 GB
   * - hold sessions at SS and FF
     - 2.3 and 3.8 min
     - 
   * - global route with its repair at SS (pin access 11.3 min)
     - 18.4 min
     - 4.3 GB

Clock tree
----------

Nine of the ten SRAM branches were repeated at the tree step, the longest
(289.7 um) with two repeaters. The tenth branch is under 100 um and kept
its one buffer.

.. code-block:: text

   SRAM clock branch sram_clock_advance_net_7: 238.4 um, 2 repeaters
   SRAM clock branch sram_clock_advance_net_8: 289.7 um, 2 repeaters
   SRAM clock branches repeated: 9
   SRAM clock advance gen_channel\[2\].u_symbol_buffer.u_sram: 406.6 ps to 291.3 ps at SS
   SRAM clock advance gen_channel\[7\].u_symbol_buffer.u_sram: 416.7 ps to 321.3 ps at SS
   SRAM clock advance u_table_unit.u_estimate_table.u_sram: 425.5 ps to 307.4 ps at SS

The clock report on the tree database (placement parasitics, clock wires
on M7, one corner a session):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk_core insertion min, mean, max
     - 336.1, 375.2, 408.5 ps (miss, 350)
     - 211.4, 241.4, 267.4 ps
   * - clk_core skew
     - 72.4 ps
     - 56.0 ps
   * - clk_half and clk_qtr insertion max
     - 386.7 and 385.0 ps
     - 251.4 and 250.1 ps
   * - SRAM clock arrivals
     - 272.9 to 319.5 ps
     - 170.1 to 202.2 ps
   * - root-to-divided mismatch, clk_half and clk_qtr
     - 36.4 and 26.4 ps
     - 27.9 and 20.9 ps

These equal a trial of the same tree on s2's placement (variant s3) to the
tenth of a picosecond, so the flow repeats itself from synthesis on. The
hold sessions inserted 705 cells at SS and 2,517 at FF (3,222 in all,
against 3,560 for s2).

Global route
------------

No overflow (12.37% of the resources used, 1,320,490 um). The repair at SS
started from -201.3 ps on 64 endpoints and stopped at -54.9 ps with the
same 64, where s2 had ended at +0.09 ps. A session on the global route
database with placement parasitics (and the platform's clock wire
estimate, which puts the launching registers' clock at 614 ps) reads 13
endpoints and -34.6 ps, all on
clk_core paths through the gathers' ripple adders (14 MAJx2 stages) into
``u_input_stage.gather_meas_*``, launched from the pilot front ends of
gathers 0 and 1. Detailed route was started anyway, since the ECO repairs
setup on the routed block with its own parasitics.

Detailed route
--------------

The router converged in seven iterations, 2 h 18 min with pin access
(8.5 min), on 14 threads:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
   * - 0
     - 51,966
     - 34.7 min
   * - 1
     - 8,206
     - 46.6 min
   * - 2
     - 6,533
     - 28.5 min
   * - 3
     - 261
     - 12.7 min
   * - 4 to 6
     - 4, 4, 0
     - 3.4 min

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 1071165 um.
   Total number of vias = 1460026.
   [INFO DRT-0267] cpu time = 25:11:38, elapsed time = 02:06:04, memory = 7374.88 (MB), peak = 43606.91 (MB)

On jemalloc the router's resident memory rose by about 4 GB a minute within
each batch of workers and fell back to 7 to 10 GB between batches (a
reading every minute), where on glibc's allocator s2's only rose. The peak
fell from 45.7 GB to 43.6 GB (the router's own figures), still over the
40 GB bound: what a batch holds sets it, and the router has no option for
the batch size. The swap file was not touched.

Routed block before the ECO
---------------------------

The flow's fill, final report (5.6 min without the drop analysis, 4.2 GB)
and GDS took 8 min. The clock report on the routed block with its extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - clk_core insertion min, mean, max
     - 348.8, 389.0, 422.7 ps (miss, 350)
     - 223.3, 254.3, 285.3 ps
   * - clk_core skew
     - 73.8 ps
     - 62.1 ps
   * - clk_half and clk_qtr insertion max
     - 400.8 and 397.3 ps
     - 
   * - SRAM clock arrivals (symbol buffers 6 and 7)
     - 296.1 to 355.2 ps (355.2 and 353.4 ps)
     - 
   * - root-to-divided mismatch, clk_half and clk_qtr
     - 41.3 and 34.0 ps
     - 

Symbol buffers 6 and 7 now clock at 355 and 353 ps on the routed block,
against 371 and 391 ps on s2 and 315 and 320 ps at the tree step, so the
repeated branches keep most of the advance that routing used to take back.

Timing ECO
----------

``make eco`` (the tree of commit 838565f, which holds the fixes below) ran its four phases on
the routed block. The branch phase found every branch already repeated. The
repair phases read the routed block's SPEF and report before and after
(the nets they changed on placement estimates):

.. code-block:: text

   ECO slow before: setup endpoints 5, worst -7.2 ps; hold endpoints 3, worst -3.4 ps
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 5 hold buffers.
   ECO slow after: setup endpoints 0, worst +8.9 ps; hold endpoints 0, worst +4.4 ps
   ECO fast before: setup endpoints 0, worst +351.5 ps; hold endpoints 301, worst -9.6 ps
   [INFO RSZ-0032] Inserted 349 hold buffers.
   ECO fast after: hold endpoints 0, worst +2.1 ps

Two faults stopped the first two tries. The branch phase tried to split a
branch that the tree step had already repeated, since legalisation had moved
its first repeater a little past the 100 um spacing, and the new net's name
was taken; a branch whose sink is already a repeater is now left alone. The
slow phase then crashed in ``repair_timing`` (signal 11 in
``dbTechLayerRule::getNonDefaultRule`` under ``dbBlock::designIsRouted``)
with jemalloc preloaded. With glibc's allocator the same phase ran through,
so the ECO preloads jemalloc for its route phase only.

The route phase ran global route on the nets without wires (0.03% of the
resources, no overflow) and detailed route on jemalloc, 76 min in all. The
router's first iteration took 25.6 min and reached the same 43.6 GB as the
full route, since it still visits every part of the block, and left 446
violations; the fourth left none, 53 min after the router started, and
check_antennas found no fault. The ECO's final report (with the flow's
drop analysis, 18.4 min, 6.7 GB) and GDS followed. The clock report on
its final database, with its extracted parasitics:

.. code-block:: text

   Corner: slow
   clk_core registers  29850  insertion min  349.2 mean  389.9 max  423.1 ps  skew   73.9 ps  insertion MISS (limit 350)  skew met (limit 80)
   clk_half registers    655  insertion min  358.0 mean  389.1 max  402.3 ps  skew   44.4 ps  insertion met (limit 420)  skew met (limit 80)
   clk_qtr  registers    519  insertion min  367.9 mean  387.8 max  398.8 ps  skew   30.9 ps  insertion met (limit 420)  skew met (limit 80)
   clk_core/clk_half crossing pairs   2099  mismatch min  -38.9 max   41.3 ps  worst |mismatch|   41.3 ps  met (limit 80)
   clk_core/clk_qtr  crossing pairs  10368  mismatch min  -26.0 max   34.0 ps  worst |mismatch|   34.0 ps  met (limit 80)
   Corner: fast
   clk_core registers  29850  insertion min  223.8 mean  255.3 max  285.8 ps  skew   62.0 ps  insertion met (limit 350)  skew met (limit 80)
   clk_core/clk_half crossing pairs   2099  mismatch min  -29.3 max   32.9 ps  worst |mismatch|   32.9 ps  met (limit 80)
   clk_core/clk_qtr  crossing pairs  10368  mismatch min  -24.7 max   28.6 ps  worst |mismatch|   28.6 ps  met (limit 80)

The SRAMs clock at 296.5 to 354.7 ps at SS. A sign-off run of the timing
checks alone on the ECO's routed database was still running at the
landing.

On the ECO's routed database (6_1_fill.odb of variant eco) the floorplan
check and the scan flush pass:

.. code-block:: text

   utilization 41.2% (cells 21732 um2, macros 27135 um2), target 52%
   SLVT 6.0% of 129438 cells, limit 32%
   local density: worst 68.6% at x 10 to 30, y 90 to 110 um, 0 of 940 windows over 70%
   FLOORPLAN CHECK PASS
   Scan trace: 24 chains, 31116 cells, 0 problems

Checks of the routed block before the ECO
-----------------------------------------

.. code-block:: text

   utilization 41.1% (cells 21695 um2, macros 27135 um2), target 52%
   SLVT 6.0% of 129081 cells, limit 32%
   local density: worst 68.6% at x 10 to 30, y 90 to 110 um, 0 of 940 windows over 70%
   clock reach: farthest sink 494.8 um from the clk_core pin (u_clocking.u_half_gate_estimate_table.u_icg), limit 690 um
   FLOORPLAN CHECK PASS

The scan flush passed on all 24 chains (291 s), and sign-off's gatesim
passed 24 of 24 on the synthesized netlist and this routed one
(``signoff run signoff/usrx.toml --only gatesim -D variant=base -j 2``,
6,108 s beside the ECO). No other sign-off check has read this build.

Not done
--------

The whole sign-off run on the ECO's database, and the hand-off views. The time of one
``make signoff`` is estimated from the stages, not measured: 3 h 25 min to
GDS, about 1 h 20 min for the ECO with its final report, and 1 h 40 min or
more for the sign-off run (s2), about 6 h 25 min against 6 h.
