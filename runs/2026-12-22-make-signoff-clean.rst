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

Time of make signoff
--------------------

Run 3 is the measured end-to-end time of the released flow: 2 h 44 min for
the whole of ``make signoff`` from a clean checkout of commit afe7893, with
14 threads pinned, ending in SIGNOFF PASS; run 1 took 2 h 32 min on another
machine of the kind. Peak memory stays over the 40 GB bound in detailed
route (44.7 GB) and in the ECO's route (43.8 GB); the run record "ECO route:
the held route's blind spot, and a whole-block route in steps" gives the
attempts.
