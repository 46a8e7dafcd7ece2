make signoff from a clean checkout
==================================

Question: does ``make signoff`` run end to end from a clean checkout inside
6 hours, with the thread count pinned, and what does it leave?

Run 1: commit 1c32993, whole make signoff
-----------------------------------------

A fresh clone of commit 1c32993 with an empty build folder, ``make signoff``
under ``/usr/bin/time -v`` (14 threads for the flow and the ECO, sign-off on
13 cores with the own checks beside it at a lower priority), on a machine of
the usual kind (15 cores, 47 GB) with a 24 GB swap file on. It ended after
**2 h 32 min** (wall clock), exit status 2, largest process 44.8 GB (the
detailed route). No swap was used.

.. list-table:: Stages, from the flow's logs (elapsed time, peak memory)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 2.1 min
     - 1.2 GB
   * - floorplan, macros, taps, grid
     - 1.4 min
     - 1.4 GB
   * - placement (global 5.4 min)
     - 9.0 min
     - 2.9 GB
   * - clock tree with its repair
     - 4.3 min
     - 3.3 GB
   * - hold sessions at SS and FF
     - 1.3 and 1.7 min
     - 
   * - global route with its repair at SS
     - 8.6 min
     - 4.3 GB
   * - detailed route (jemalloc)
     - 47.0 min
     - 44.7 GB
   * - fill, final report, GDS
     - 3.2 min
     - 4.2 GB
   * - timing ECO: branches, swaps at FF and SS, repairs at SS and FF
     - 0.4, 2.0, 2.6, 2.2, 1.8 min
     - 
   * - timing ECO: route of the changed nets
     - 22.8 min
     - 43.7 GB
   * - timing ECO: final report and GDS
     - 2.8 min
     - 4.4 GB
   * - sign-off run (13 cores) beside the own checks
     - 39.2 min
     - 28.3 GB in use on the machine

The stages ran two to three times as fast as on the machine of the run record
"Clean build with repeated SRAM clock branches" (detailed route 47 min against
2 h 18 min), with the same results up to the routed database: its clock
report before the ECO reads clk_core 389.0 ps mean and 422.6 ps at most at
SS, 73.8 ps of skew, against 389.9 and 423.1 ps on the earlier build after
its ECO.

Verdict: ``SIGNOFF FAIL usrx (not signed off): 26 passed; failed: clocks``,
with one item::

    fail port_skew/func/SS/clk_core: 0.056194 ns (at most 0.05),
    buffer_write_address[42]$_DFFE_PP_/CLK at 0.3998, mean 0.456;
    5 of 91 port registers over

Setup +9.9 ps and hold +2.1 ps passed. Of the own checks, four-state reset,
divider phase, scan flush (24 chains), floorplan check and the views'
read-back passed; the clock report missed four targets at SS: clk_core
insertion 456.0 ps mean and 515.7 ps at most with 124.7 ps of skew, and the
divided clocks 477.2 and 485.5 ps at most against 420 ps.

Cause: the timing ECO's threshold-voltage swaps (commit d4371ec) took every
driver on a hold path, and a path's pins begin at the clock source, so the
clock tree's buffers and gates on the launching side took the RVT flavour
(881 swaps). The trial of that ECO had judged slack, electrical and LVS only,
not the clocks. Commit 014a08f keeps the swaps to the data path (a driver
that the timer counts as clock network is left alone; on the routed database
the timer's clock network and the database's clock nets hold the same 5,166
cells).

Run 2: the ECO of commit 014a08f on run 1's routed database
-----------------------------------------------------------

The fix changes only the timing ECO, so the flow's stages up to the routed
database are the same as in run 1 and were kept. In run 1's clone, pulled to
commit 014a08f, we ran ``make eco`` and then the tail of ``make signoff``
(``make -k -j 2 --output-sync=target signoff-run nice-own-checks``).

The ECO took 34 min: 358 swaps at FF (22 hold endpoints left, worst -4.8
ps), 28 faster cells at SS for setup (worst +9.0 ps after), nothing taken
back, 6 nets changed by the setup repair and 134 by hold buffers at FF; the
route of the 140 nets left 130, 1 and 0 router violations after its three
steps (23 min, 43.8 GB). Clock report on the ECO's database, extracted:

.. code-block:: text

   slow: clk_core registers 29850 insertion min 350.1 mean 390.1 max 423.8 ps skew 73.8 ps insertion MISS (limit 350)
         clk_half max 401.6, clk_qtr max 398.0, pclk max 180.6 ps; mismatch 41.3 and 34.0 ps (limit 80)
   fast: clk_core max 286.6 ps skew 62.0 ps; mismatch 32.9 and 28.6 ps

The sign-off run (38.4 min on 13 cores) ended in ``SIGNOFF PASS usrx: 27
passed``: setup +8.4 ps at SS, hold +10.2 ps at SS, +6.4 ps at TT and +2.1
ps at FF (the same in shift mode), worst slew 314 ps at SS, port register
skew 36.5 ps, clock pin slew 47.4 ps, 83.1 mW at TT, IR drop 1.22%, DRC,
LVS and routing clean. ``runs/signoff.csv`` holds this run's figures. The
own checks beside it: four-state reset, divider phase, scan flush of the 24
chains, floorplan check (utilization 41.1%, SLVT 6.0% of 129,151 cells,
local density 68.6% at worst) and the views' read-back passed; the clock
report missed only clk_core insertion at SS, the listed miss, so the target
exits with an error on it.

Run 3: commit afe7893, whole make signoff
-----------------------------------------

A fresh clone of commit afe7893 (the design and flow of commit 014a08f; the
later commits change documentation only) with an empty build folder, ``make
signoff`` under ``/usr/bin/time -v`` with the same thread counts, on another
machine of the same kind (15 cores, 47 GB, a 24 GB swap file on, no swap
used). It ended after **2 h 44 min** (wall clock), exit status 2, largest
process 44.9 GB (the detailed route), with ``SIGNOFF PASS usrx: 27 passed``.

.. list-table:: Stages, from the flow's logs (elapsed time, peak memory)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 2.1 min
     - 1.2 GB
   * - floorplan, macros, taps, grid
     - 1.5 min
     - 1.4 GB
   * - placement (global 5.7 min)
     - 9.0 min
     - 2.9 GB
   * - clock tree with its repair
     - 4.6 min
     - 3.3 GB
   * - hold sessions at SS and FF
     - 1.5 and 1.9 min
     - 
   * - global route with its repair at SS
     - 9.6 min
     - 4.3 GB
   * - detailed route (jemalloc)
     - 50.5 min
     - 44.7 GB
   * - fill, final report, GDS
     - 3.5 min
     - 4.2 GB
   * - timing ECO: branches, swaps at FF and SS, repairs at SS and FF
     - 0.4, 1.8, 1.8, 2.3, 1.9 min
     - 
   * - timing ECO: route of the changed nets
     - 24.1 min
     - 43.8 GB
   * - timing ECO: final report and GDS
     - 3.1 min
     - 4.4 GB
   * - sign-off run (13 cores) beside the own checks
     - 43.9 min
     - 28.1 GB in use on the machine

The stages took up to 10% longer than in run 1 on the same kind of machine
(detailed route 50.5 min against 47.0). The ECO did what it did in run 2: no
SRAM clock branch to repeat, 359 swaps at FF (22 hold endpoints left, worst
-4.8 ps), 28 faster cells at SS for setup, nothing taken back, 6 nets changed
by the setup repair at SS and 134 by hold buffers at FF; the route of the 140
nets left 130, 1 and 0 router violations after its three steps.

Sign-off gave ``SIGNOFF PASS usrx: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``: setup +8.4 ps at SS (+270.8 ps at
TT, +347.3 ps at FF; shift mode +4.077 ns), hold +10.2 ps at SS, +6.4 ps at
TT and +2.1 ps at FF (the same in shift mode), worst slew 314 ps at SS and
capacitance 14.3 fF at FF, port register skew 36.5 ps, clock pin slew
47.4 ps, 83.1 mW at TT (53.2 mW of it the SRAMs' estimates), IR drop 1.22%
(8.5 mV), DRC, LVS and routing clean, coverage 98.7% of lines and 98.4% of
branches, 30 of 30 and 20 of 20 mutants caught. The lock was not compared in
the clone, which stands outside the project's working folder; ``signoff run
signoff/usrx.toml --only lock`` in the working checkout at the same commit
passed. ``runs/signoff.csv`` holds this run's figures (they differ from run
2's in the fourth digit at most: setup 8.4 against 8.432 ps, wire length by
1 um).

The own checks beside it: four-state reset (10,855 core cycles, 80 APB
accesses), divider phase, scan flush (24 chains, 31,116 flops, 169 s),
floorplan check (utilization 41.1%, SLVT 6.0% of 129,151 cells, local density
68.6% at worst with no window over 70%, farthest clock sink 494.8 um from the
clk_core pin, 448 signal pins) and the views' read-back (three timing models
within 0.001 ps of the block's STA on 1,134 arcs each) passed. The clock
report, extracted:

.. code-block:: text

   slow: clk_core registers 29850 insertion min 350.0 mean 390.0 max 423.7 ps skew 73.8 ps insertion MISS (limit 350)
         clk_half max 401.5, clk_qtr max 397.9, pclk max 180.6 ps
         clk_core/clk_half 2099 pairs, worst mismatch 41.3 ps; clk_core/clk_qtr 10368 pairs, 34.0 ps (limit 80)
         SRAM clock arrivals 298.0 to 354.8 ps
   fast: clk_core max 285.9 ps skew 61.5 ps; clk_half max 265.6, clk_qtr max 263.5 ps
         mismatch 32.9 and 28.6 ps; Misses: 0

It missed only clk_core insertion at SS, the listed miss, so ``make
signoff`` exits with an error on it.

Worst paths
~~~~~~~~~~~

The excerpts below come from the timing reports of run 3's sign-off run
(``setup.rpt`` and ``hold.rpt`` for each mode and corner, five paths per path
group) and were cut with ``make worst-paths``, its ``SIGNOFF_DIR`` set to the
sign-off folder of run 3's clone. Each keeps the report's own rows, with the
clock network and the middle of the data path folded into a count. The rows
of the two registers' clock pins give the clock arrivals.

In functional mode the worst setup path at SS stays within the pilot front
end of channel 6. Its capture clock reaches the end register 342.8 ps after
the edge, 61.4 ps earlier than the launch clock reaches the start register
(404.2 ps), and the path keeps 8.4 ps.

.. code-block:: text

   Startpoint: u_input_stage.gen_gather[6].u_gather.u_pilot_front_end.negate$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_input_stage.gen_gather[6].u_gather.u_pilot_front_end.estimate_four_q[15]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core, Path Type: max
        Delay      Time   Description
       0.0000    0.0000   clock clk_core (rise edge)
                          (11 clock network rows)
       0.0000    0.4042 ^ u_input_stage.gen_gather[6].u_gather.u_pilot_front_end.negate$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
       0.0674    0.4716 v u_input_stage.gen_gather[6].u_gather.u_pilot_front_end.negate$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       0.0336    0.5053 v place15262/Y (BUFx6f_ASAP7_75t_L)
                          (11 data path rows)
       0.0893    1.3097 v _132404_/Y (XNOR2x2_ASAP7_75t_R)
       0.0000    1.3098 v u_input_stage.gen_gather[6].u_gather.u_pilot_front_end.estimate_four_q[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 1.3098   data arrival time
       1.0000    1.0000   clock clk_core (rise edge)
                          (11 clock network rows)
       0.0003    1.3428 ^ u_input_stage.gen_gather[6].u_gather.u_pilot_front_end.estimate_four_q[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -0.0300    1.3128   clock uncertainty
       0.0246    1.3374   clock reconvergence pessimism
      -0.0192    1.3182   library setup time
                 1.3182   data required time
                 0.0084   slack (MET)

In shift mode clk_core runs at 100 MHz like pclk, so the worst setup path at
SS is the APB select input on pclk, with 4.077 ns as in functional mode. Its
launch arrival is taken at ``request_write$_DFFE_PP_/CLK``, the reference pin
of that input delay in the sign-off run's constraints, and the 5.0 ns input
delay is counted from there.

.. code-block:: text

   Startpoint: apb_psel (input port clocked by pclk)
   Endpoint: u_apb_slave.state[3]$_DFF_P_ (rising edge-triggered flip-flop clocked by pclk)
   Path Group: pclk, Path Type: max
        Delay      Time   Description
       0.0000    0.0000   clock pclk (rise edge)
                          (5 clock network rows)
       0.0014    0.1868 ^ request_write$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       5.0000    5.1868 ^ input external delay
       0.0638    5.2506 ^ apb_psel (in)
       0.0418    5.2924 ^ wire16192/Y (BUFx6f_ASAP7_75t_L)
                          (7 data path rows)
       0.0191    5.7514 ^ _199843_/Y (AOI21x1_ASAP7_75t_R)
       0.0001    5.7514 ^ u_apb_slave.state[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                 5.7514   data arrival time
      10.0000   10.0000   clock pclk (rise edge)
                          (5 clock network rows)
       0.0002   10.1606 ^ u_apb_slave.state[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -0.3000    9.8606   clock uncertainty
       0.0000    9.8606   clock reconvergence pessimism
      -0.0322    9.8284   library setup time
                 9.8284   data required time
                 4.0770   slack (MET)

The worst hold path at FF is a scan link (QN to SI) between two map
registers, with 2.1 ps. The capture clock arrives 43.6 ps after the launch
clock (282.7 against 239.1 ps), and 32.3 ps of reconvergence pessimism is
given back. The hold reports of the two modes at FF are identical, so this
is the worst hold path in shift mode too.

.. code-block:: text

   Startpoint: u_map_registers.gen_bank[7].contents[771]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_map_registers.gen_bank[7].contents[1412]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core, Path Type: min
        Delay      Time   Description
       0.0000    0.0000   clock clk_core (rise edge)
                          (11 clock network rows)
       0.0005    0.2391 ^ u_map_registers.gen_bank[7].contents[771]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0306    0.2697 v u_map_registers.gen_bank[7].contents[771]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
       0.0001    0.2698 v u_map_registers.gen_bank[7].contents[1412]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                 0.2698   data arrival time
       0.0000    0.0000   clock clk_core (rise edge)
                          (11 clock network rows)
       0.0014    0.2827 ^ u_map_registers.gen_bank[7].contents[1412]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
       0.0100    0.2927   clock uncertainty
      -0.0323    0.2604   clock reconvergence pessimism
       0.0073    0.2677   library hold time
                 0.2677   data required time
                 0.0021   slack (MET)

Run 4: commit 9efbe5b, the own clock distribution
-------------------------------------------------

A fresh clone of commit 9efbe5b, which carries the clk_core distribution
of our own (run record "Own clock distribution: attempt 4 at clk_core
insertion"), with an empty build folder, on the same machine and in the
same way as run 3 (24 GB swap file on). It stopped after **1 h 48 min**,
exit status 2, in the timing ECO's route, before the sign-off run. Its
largest process was the detailed route, 44,693,336 kB (42.6 GiB).

.. list-table:: Stages of run 4, from the flow's logs (elapsed time, peak memory)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 1.8 min
     - 1.2 GB
   * - floorplan, macros, taps, grid
     - 1.3 min
     - 1.4 GB
   * - placement (global 5.4 min)
     - 8.6 min
     - 2.9 GB
   * - clock tree
     - 5.4 min
     - 3.2 GB
   * - hold, SS and FF sessions
     - 1.6 and 1.8 min
     - 
   * - global route with repair
     - 11.5 min
     - 4.3 GB
   * - detailed route
     - 57.3 min
     - 44.7 GB
   * - fill, final report and GDS
     - 3.0 min
     - 4.1 GB
   * - ECO phases before the route
     - 12 min
     - 
   * - ECO route
     - stopped after 4 min (DRT-1231)
     - 36.2 GB at the stop

Synthesis, placement and the clock tree step gave the same databases as the
tries on the released placement (the tree step printed the same 4,483 leaf
drivers, 256 last-level buffers and SRAM advances as try 6). The clock
report on the routed block before the ECO, with the flow's extracted
parasitics, meets every clock target at both corners:

.. code-block:: text

   slow: clk_core registers  29850  insertion min  259.1 mean  300.9 max  327.2 ps  skew   68.1 ps
         clk_half registers    655  insertion min  289.2 mean  316.6 max  326.2 ps  skew   37.0 ps
         clk_qtr  registers    519  insertion min  297.1 mean  310.2 max  320.2 ps  skew   23.1 ps
         pclk     registers     92  insertion min  171.8 mean  183.0 max  193.5 ps  skew   21.7 ps
         worst |mismatch| 35.4 ps (clk_half), 26.6 ps (clk_qtr)
   fast: clk_core registers  29850  insertion min  171.4 mean  202.6 max  227.1 ps  skew   55.7 ps
         worst |mismatch| 26.4 ps (clk_half), 20.5 ps (clk_qtr)

The routed block reads 7.5 ps less than the placed one at its maximum,
where the tool's tree read 22 ps more in release 1.0, since the trunk and
the upper levels route at double width and the estimate takes M7 at single
width. The latest register is now a symbol buffer write register in the
pin channel of symbol buffers 0 and 1, on the west branch, whose 139 um
without a repeater take 26 ps of wire.

The ECO's phases before the route ran as in run 3 (78 threshold-voltage
swaps for setup at SS, worst setup +9.8 ps and hold +2.0 ps on their
estimates, 14 nets to route). Its route stopped at the start of the
router's first iteration on two scan enable pins of map registers that had
no access point (DRT-1231), on nets that the repairs had not touched. We
added a second try that routes the nets of such pins anew (commit dfe0fdb)
and ran the route again on the same build: it passed those pins and
stopped 4 minutes into the iteration on a third one. Commit adb3098 makes
the route run again while each try names a new pin, up to five tries.
Release 1.1 was therefore not made from this run.

To learn whether the retry ends and what the rest of the run gives, we
resumed run 4 on the same build at the ECO's route, with the three pins
found so far listed, followed by the ECO's final report and GDS and the
sign-off run with the own checks, as ``make signoff`` runs them. This is
not a clean run: the build holds databases from commit 9efbe5b, and the
route and the checks ran with the scripts of commit adb3098. The route
routed 17 nets in 35 minutes (step 0 left 201 violations, then 7, 5, 5 and
0). The own checks on the ECO's final database gave:

- clock report at SS and FF: no miss. clk_core 259.1 / 300.9 / 327.2 ps
  at SS with 68.1 ps of skew, 171.4 / 202.6 / 227.1 ps at FF with 55.7 ps,
  worst mismatch 35.5 ps at SS and 26.4 ps at FF, divided clocks at most
  326.2 ps. The SRAMs clock at 221.5 to 330.8 ps at SS; the estimate
  table's 330.8 ps now lies after the clk_half registers' mean (316.6 ps).
- floorplan check: one miss, the local density of one window of 940, 70.6%
  against 70% at x 250 to 270 um and y 130 to 150 um, in the pin channel of
  symbol buffers 4 and 5. Utilization 41.0%, SLVT share 6.2% of 128,388
  cells.
- four-state reset, divider phase and the scan flush of all 24 chains pass.

The sign-off run (45 minutes on 13 cores) ended ``SIGNOFF FAIL usrx (not
signed off): 26 passed; failed: drc``. Slack, clocks, routing and the other
checks passed. DRC found 275 markers of M6.W.3 and 28 of M7.W.3 ("width
may not be an even integer multiple of its minimum width"), which stock
blocks do not have: the distribution's non-default rule sets double width
on M6 and M7, exactly twice the minimum. Its width must change (an odd
multiple, or the default width with double spacing) before a clean run.


Run 5: commit fd4d08d, stopped at global route
----------------------------------------------

A fresh clone of commit fd4d08d (the distribution's wide-wire rule at
160 nm width and 96 nm spacing, SLVT BUFx16f SRAM branches on it, hold
sessions with the tree step's clock wire estimate; run record "Wide clock
wires, SRAM branches and the hold estimate") started ``make signoff`` at
06:27 UTC on the machine of run 4. Synthesis, placement, the tree step and
both hold sessions gave the databases of trial s3 of that record (53 and
1,356 hold cells). The first global route stopped 40 minutes in with
GRT-0228 (edge usage 65446 against 3300), before any iteration; the record
above gives the global route sessions that followed. Commit 9b9cd7d takes
the rule's own spacing out.

Run 6: commit 9b9cd7d, whole make signoff
-----------------------------------------

A fresh clone of commit 9b9cd7d, empty build folder, ``make signoff`` with
14 threads (sign-off on 13 cores), on a machine with 15 cores and 47 GiB of
memory and a 24 GB swap file on (``free`` showed 1 MiB of swap in use
after the run). It started at 07:33 UTC and ended at 10:43 UTC, 3 h 10 min
(``/usr/bin/time``), largest process 44.6 GB, exit status 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 1.8 min
     - 1.2 GB
   * - floorplan, macros, taps, grid
     - 1.5 min
     - 1.4 GB
   * - placement (global 7.1 min)
     - 11.0 min
     - 2.9 GB
   * - clock tree
     - 4.2 min
     - 3.2 GB
   * - hold, SS and FF sessions
     - 1.2 and 1.5 min
     - 
   * - global route with repair (12 extra iterations)
     - 9.8 min
     - 4.2 GB
   * - detailed route (0 violations)
     - 55.5 min
     - 44.5 GB
   * - fill, final report and GDS
     - 3.0 min
     - 4.1 GB
   * - ECO phases before the route
     - 10 min
     - 
   * - ECO route, try 1 (stopped, DRT-1231) and try 2 (clean)
     - 12 and 29.5 min
     - about 43.9 GB (sampled every 20 s)
   * - ECO final report and GDS
     - 3 min
     - 4.3 GB
   * - sign-off run and own checks side by side
     - 47 min
     - 

The ECO found 327 hold endpoints at FF (worst -37.1 ps) and 9 setup
endpoints at SS (worst -25.1 ps) on the routed block's parasitics, where
run 4 had found one hold endpoint. 398 threshold-voltage swaps at FF and 44
at SS, then 86 hold cells at FF and 2 buffers and 3 hold cells at SS, left
183 nets to route. The route's first try stopped on two scan enable pins
without access point (DRT-1231); the second, with those nets routed anew,
left 216 violations after its first step and none after its second.

The own checks on the ECO's final database all pass, so the project's
clock targets are met on a final database for the first time:

.. code-block:: text

   slow: clk_core registers  29850  insertion min  253.6 mean  296.9 max  326.2 ps  skew   72.6 ps
         clk_half registers    655  insertion min  287.8 mean  313.4 max  322.4 ps  skew   34.6 ps
         clk_qtr  registers    519  insertion min  294.8 mean  308.3 max  316.6 ps  skew   21.8 ps
         pclk     registers     92  insertion min  166.2 mean  177.9 max  189.1 ps  skew   22.9 ps
         worst |mismatch| 34.9 ps (clk_half), 26.6 ps (clk_qtr); SRAMs at 208.9 to 305.7 ps
   fast: clk_core registers  29850  insertion min  165.8 mean  198.9 max  224.5 ps  skew   58.8 ps
         worst |mismatch| 25.9 ps (clk_half), 20.6 ps (clk_qtr)
   floorplan check: utilization 40.9%, SLVT 6.2% of 126,567 cells,
         densest window 66.3% (x 10 to 30 um, y 80 to 100 um), PASS
   four-state reset, divider phase, scan flush of 24 chains, hand-off views: PASS

The latest register is now on the east-central branch (``minislot_data``,
326.2 ps), through a last-level node at x = 229 um whose wire to its ICGx2
leaf takes 15.5 ps. The user table's SRAM clocks at 305.7 ps, 7.7 ps
before the clk_half mean (313.4 ps), the estimate table's at 283.7 ps.

The sign-off run ended ``SIGNOFF FAIL usrx (not signed off): 24 passed;
failed: routing, lvs, slack``:

- DRC passes: the M6.W.3 and M7.W.3 markers of run 4 are gone.
- clocks pass: clock pin slew 49.4 ps at TT against 60 ps, clk_core port
  register skew 40.1 ps at SS against 50 ps.
- setup passes at every corner (+13.2 ps in functional mode at SS).
- routing fails on four shorts on M6 (six router-rule markers) between the
  160 nm clock net ``clock_node_net_2_3`` and four signal nets at x 207 to
  219 um, y 86.7 to 86.8 um, and LVS fails on the same nets as one short.
  Detailed route and the ECO's route each ended with no violation of their
  own, so the router's checker did not see these (cause below).
- hold fails at FF by 2.6 ps on one endpoint in both modes, the input port
  ``fft_q[1]`` to ``u_input_stage.port_q[1]``. The ECO's fast session ended
  with no hold miss on its estimates of the changed nets.

Release 1.1 was therefore not made from this run, and release 1.0 stays
the release. The two misses are listed as clock_wide_short and
port_hold_ff.

Cause of run 6's shorts and hold miss
-------------------------------------

We read the wires of ``clock_node_net_2_3`` and of the four nets in the
window x 205 to 221 um, y 86.3 to 87.2 um on run 6's routed block before
the ECO (variant base) and on the ECO's final database. Before the ECO, the
clock net's M6 wire (x 204.1 to 236.0 um, y 86.656 to 86.816 um, 160 nm on
its rule) is the only M6 shape in the window. After the ECO, five M6
segments of the four nets lie at y 86.784 to 86.816 um, the track 64 nm
above the wide wire's centre line, inside the wide wire. ``net18467`` and
``net18468`` are new nets of the ECO's repair; ``_064474_`` and
``net16110`` were there before the ECO, without M6 in the window, and its
route laid them anew.

The detailed router builds its view of a kept wire from the path's points
and takes the layer's default width for each segment: in OpenROAD's
reader (``io::Parser::updateNetRouting``) the wire's RULE entries are
skipped. The kept 160 nm wire therefore looked 32 nm wide to the ECO's
route, which found the next track free and its own check clean. In the
main detailed route the clock nets are routed in the same session with
their rule, so the problem only arises where a session keeps wide wires
and routes other nets beside them. Since commit 5feb1d2 the ECO's route
destroys the wires of every net on a non-default rule (119 nets on run 6's
database: 84 distribution nodes, 28 SRAM branch and repeater nets, the
trunk, its repeater, the root, the SRAM feed, and pclk's two) and routes
them anew with the changed nets.

The hold miss is an estimate error. The ECO's fast session repairs hold to
its margin on the placement estimates of the nets it changed, and ended at
+2.0 ps worst hold (2 ps margin, log of the session ``6_0_eco_fast``);
sign-off read -2.6 ps on the extracted routes. The ECO's hold margin is 8
ps since commit 5feb1d2.

A trial of the new ECO route on run 6's repaired database was started
beside run 7 and stopped before its route ended, to leave the memory to
run 7's detailed route. Its first try stopped on the same two scan enable
pins as run 6 (DRT-1231), with 300 nets to route (119 of them on the
rule), so run 7 is the test of the change.

Run 7: commit 5feb1d2, whole make signoff
-----------------------------------------

A fresh clone of commit 5feb1d2, empty build folder, ``make signoff`` with
14 threads (sign-off on 13 cores), on the machine of run 6 with its 24 GB
swap file on. It started at 12:31 UTC and ended at 15:37 UTC, 3 h 05 min
(``/usr/bin/time``), largest process 44.9 GB, exit status 2. For its first
half hour a trial of the changed ECO route on run 6's database ran beside
it on 8 threads, until it was stopped (see the section above).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis, floorplan, placement
     - 13.5 min in all (global placement 6.7 min)
     - 2.9 GB
   * - clock tree
     - 4.5 min
     - 3.2 GB
   * - hold, SS and FF sessions
     - 1.1 and 1.4 min
     - 
   * - global route with repair
     - 12.4 min
     - 4.2 GB
   * - detailed route (0 violations)
     - 53.6 min
     - 44.5 GB
   * - fill, final report and GDS
     - 3.1 min
     - 4.1 GB
   * - ECO phases before the route
     - 7.5 min
     - 
   * - ECO route, try 1 (stopped, DRT-1231) and try 2 (clean)
     - 11.0 and 31.5 min
     - 43.8 GB
   * - ECO final report and GDS
     - 3 min
     - 4.3 GB
   * - sign-off run and own checks side by side
     - 43 min
     - 

The ECO's phases up to its route made the same start as run 6 (327 hold
endpoints at FF, worst -37.1 ps). With the 8 ps hold margin they took
1,990 threshold-voltage swaps at FF, 33 at SS, 2 buffers and 3 hold cells
at SS and 294 hold cells at FF, and its fast session ended at +8.0 ps worst
hold on its estimates. The route then had 709 nets, 119 of them on the
wide-wire rule; its second try left 2,601 violations after the first step,
85 after the second and none after the third.

Sign-off ended ``SIGNOFF FAIL usrx (not signed off): 25 passed; failed:
slack, clocks``. Routing and LVS pass, so run 6's shorts are gone, and DRC
passes. But the clock tree changed under the ECO's timing:

.. code-block:: text

   clock report, final database      run 6 (9b9cd7d)          run 7 (5feb1d2)
   clk_core at SS min/mean/max      253.6 / 296.9 / 326.2    257.3 / 310.9 / 350.8 ps (MISS)
   clk_core skew at SS / FF          72.6 / 58.8              93.5 / 81.0 ps (both MISS)
   clk_core max at FF                224.5                    250.3 ps
   mismatch at SS (half, qtr)        34.9 / 26.6              35.4 / 26.0 ps
   sign-off setup, func SS          +13.2                    -14.3 ps (7 endpoints)
   sign-off hold, FF                 -2.6 (1 endpoint)         -9.3 ps (107 endpoints)
   sign-off clk_core port skew, SS   40.1                     50.6 ps (limit 50)

The wide nets, routed anew on this session's own global route, lost 1.3
mm of their 160 nm M6 and M7 wire (7,121 um on the routed block before the
ECO, 5,789 um after) and took 1.1 mm more of narrow M3 to M5 (566 um
before, 1,705 um after). The latest register's path now crosses 41.6 ps of
wire between the root and its first node (``clock_node_1``), and the ECO's
timing, made on the old clock wires, no longer holds. The floorplan check
(40.9%, SLVT 6.2%), four-state reset, divider phase, scan flush and the
hand-off views pass.

ECO route on the main route's guides, trial on run 7
----------------------------------------------------

The ECO's route now gives the wide nets back their guides from the main
global route after its own global route. We ran that route phase alone on
run 7's repaired database (``6_0_fast``, variant eco_t1 of run 7's clone,
14 threads, with run 7's two pins without access already listed), then the
ECO's final report and GDS, the clock report, and ``signoff run --only
slack,clocks,lvs -D variant=eco_t1`` on 13 cores. The route left 2,272
violations after its first step, 95 after the second and none after the
third, in 35 min with the same 43.8 GB peak.

.. code-block:: text

   clock report at SS             before the ECO (run 7)    run 7's ECO     trial eco_t1
   clk_core min/mean/max         253.6 / 296.9 / 326.3     257.3 / 310.9 / 350.8     255.1 / 300.8 / 331.1 ps
   clk_core skew at SS / FF       72.7 / 58.8               93.5 / 81.0               76.1 / 64.2 ps
   SRAM of channel 6 at SS        269.1                     288.3                     285.1 ps
   wide nets' 160 nm wire         7,121 um                  5,789 um                  6,348 um
   wide nets' M3 to M5 wire         566 um                  1,705 um                  1,381 um

   sign-off (trial): clocks pass (port register skew 42.7 ps), lvs passes,
   setup +2.4 ps at SS, hold -8.5 ps at FF on 108 endpoints, the worst
   buffer_write_data[1656] to the write data of channel 6's symbol buffer;
   routing, drc and the other checks were not run on the trial.

The clock report passes at SS and FF again, but the router, given the same
guides, still lays part of the wide nets on narrow M4 and M5 beside the
ECO's new wires, and the SRAM branches come out up to 16 ps later at SS
than before the ECO. The symbol buffers' write pins, whose hold the ECO
repaired against the earlier SRAM clocks, then miss at FF. So the wide
nets have to keep their wires through the ECO, with the router made to see
their width, rather than be routed again; that change is not made yet.

Run 8: commit d72e2d9, whole make signoff, and its ECO again at 74e83ea
-----------------------------------------------------------------------

Commit d72e2d9 carries the four RTL mends of release 1.1 (run record "RTL
mends of release 1.1") on the flow of release 1.0, whose clock tree is the
tool's tree builder again. A run to global route on commit dccb78d (the RTL
of 1.0 with the CHANNEL_STATUS mend, 8 threads) had stopped in the repair
after global route:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire21863
   [ERROR DPL-0036] Detailed placement failed.

The flow calls the detailed placer there without arguments, so with its
default reach (500 sites, 100 rows), while every other legalization of the
flow uses the project's {1500 400} um. A pre-global-route hook gives those
calls the project's reach (commit d72e2d9); the same step on that run's
tree database then ended clean in 14.5 min on 6 threads, every cell placed.

A fresh clone of commit d72e2d9, empty build folder, ``make signoff`` with
14 threads pinned, on a machine of the same kind (15 cores, 47 GiB, a 24 GB
swap file on). It ended after 2 h 48 min, largest process 45.3 GB (the
detailed route).

.. list-table:: Stages, from the flow's logs (elapsed time, peak memory)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 2.1 min
     - 1.2 GB
   * - floorplan, macros, taps, grid
     - 1.4 min
     - 1.4 GB
   * - placement (global 5.6 min)
     - 9.2 min
     - 3.0 GB
   * - clock tree with its repair
     - 4.9 min
     - 3.3 GB
   * - hold sessions at SS and FF
     - 1.5 and 1.9 min
     - 
   * - global route with its repair at SS
     - 9.4 min
     - 4.4 GB
   * - detailed route (jemalloc)
     - 53.0 min
     - 45.3 GB
   * - fill, final report, GDS
     - 4.3 min
     - 4.3 GB
   * - timing ECO, five phases
     - 9 min
     - 
   * - timing ECO: route of the changed nets (20 nets)
     - 16 min
     - 44.6 GB (second ECO)
   * - timing ECO: final report and GDS
     - 4 min
     - 4.5 GB
   * - sign-off run (13 cores) beside the own checks
     - 51 min
     - 

The global route ended with no overflow and +0.153 ps of setup on its own
estimates, and the detailed route left 6,779, 266, 10 and then 0
violations. Sign-off gave ``SIGNOFF FAIL usrx (not signed off): 26 passed;
failed: slack``, on one endpoint:

.. code-block:: text

   fail setup/func/SS: -0.00299 ns (at least 0), fft_i[8] to u_input_stage.port_i[8]$_DFFE_PP_/D;
        1 of 69681 endpoints miss, by 0.00299 ns in all

The ECO had read this path at +11.5 ps. The SDC takes its port budgets
from a reference register at the mean clock arrival, picked when the SDC is
read, and the ECO read the SDC before its extraction, on placement
estimates: its reference arrived at 409.5 ps at SS, the sign-off run's at
424.0 ps, the mean with the routes. A session on the final database that
reads the SDC again after the SPEF reads -2.99 ps, as sign-off does.
Commit 74e83ea makes the ECO read the SDC again on the extracted arrivals.
Every other check passed, and the own checks too, but for the listed
clock insertion miss.

That commit changes only the ECO's script, so the flow's stages up to the
routed database have the same inputs. We pulled it into run 8's clone and
ran ``make eco`` and then the sign-off run and the own checks again
(``make -k -j 2 signoff-run nice-own-checks``), 1 h 28 min in all. The ECO
now saw two setup misses at SS before its swaps (worst -2.7 ps) and ended
with 311 swaps at FF, 62 faster cells at SS, 2 slew buffers at SS and 8
hold cells at FF, and its route of the 20 changed nets left 88, 1 and 0
violations. Sign-off then gave ``SIGNOFF PASS usrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``, with setup +5.9 ps at SS, hold +5.0 ps at FF, and every own check passing but the listed clk_core insertion miss, so ``make`` exits with an error on it. ``runs/signoff.csv`` holds this run's figures. The lock was compared in the working checkout (``signoff run --only lock``). The worst-path excerpts of ``make worst-paths`` were not cut for this run.

.. list-table:: Run 8, first ECO and ECO again (sign-off and clock report)
   :header-rows: 1

   * - Figure
     - d72e2d9
     - 74e83ea
   * - setup at SS, func
     - -3.0 ps (fft_i[8])
     - +5.9 ps
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - clk_core insertion at SS, mean and max
     - 390.3 and 420.9 ps
     - 390.3 and 420.9 ps
   * - port register skew, clk_core at SS
     - 41.8 ps
     - 41.8 ps
   * - verdict
     - 26 passed; failed slack
     - SIGNOFF PASS, 27 passed

Time of make signoff
--------------------

Run 3 is the measured end-to-end time of the released flow: 2 h 44 min for
the whole of ``make signoff`` from a clean checkout of commit afe7893, with
14 threads pinned, ending in SIGNOFF PASS; run 1 took 2 h 32 min on another
machine of the kind. Peak memory stays over the 40 GB bound in detailed
route (44.7 GB) and in the ECO's route (43.8 GB); the run record "ECO route:
the held route's blind spot, and a whole-block route in steps" gives the
attempts.

Memory of the machine
---------------------

Run 3 ran on a machine with 15 cores and 47 GiB of memory (48,330 MiB in
``free -m``), with a 24 GB swap file on. Run 1 ran on a machine of the same
kind, also with a 24 GB swap file on, and used no swap. For run 3 the
kernel's swap counters, which count from the machine's start two minutes
before the run and were read after it, show 2 pages (8 kB) written to swap
and none read back.

The memory log of run 3 samples the memory in use on the machine every
20 s. It peaked at 43,780 MiB during the detailed route, 4,550 MiB under the
machine's memory. The largest process was the detailed route, with
44,859,816 kB (42.8 GiB) at its peak in the time log, under the 47 GiB of
memory. That peak fell between two samples of the memory log. The GB
figures elsewhere in these records are the tools' counts of 1,024-byte
kilobytes divided by a million, so the 44.9 GB given for this process is
the same 42.8 GiB (45.9 GB in decimal units).

We have not recorded a run of ``make signoff`` without swap, so that it fits
in the memory alone rests on these peaks and has not been run. The route
memory item is judged against its own 40 GB bound and stays open.
