ECO route: the held route's blind spot, and a whole-block route in steps
========================================================================

Question: the held-net ECO route (run record "ECO route with the unchanged
nets held") left 51 corner spacing and end-of-line markers that the router
never reported. Why, can a check of the spliced database mend them, and is
there a shorter way to route the ECO's changed nets on the whole block?

Cause of the held route's markers
---------------------------------

We ran the router's checker (``drt::check_drc``) on a 4 x 4 um box around
one of sign-off's markers (``_016429_`` against ``net11764`` on M2 at
221.78, 56.30 um), once on the first pass's DEF, where ``net11764`` is held
as special wiring, and once on the spliced DEF, where every net is an
ordinary net again:

.. list-table::
   :header-rows: 1

   * - Database
     - Markers in the box
   * - first pass, held nets special
     - 0
   * - spliced, all nets ordinary
     - 1 (Corner Spacing, ``_016429_`` and ``net11764``, M2)
   * - spliced, ``net11764`` alone made special again
     - 1, a different one (``_099367_`` and ``net11764`` on M3), the M2 marker gone

The shapes are the same in both forms (the M2 wire of ``net11764`` is 221.526
to 221.778 by 56.268 to 56.286 um either way), so the checker, and with it
the router, does not hold an ordinary wire to corner spacing or to the
end-of-line rules against special wiring; metal spacing and shorts are
checked. The special form also lacks the wire's patches (the M3 patch at
221.760, 56.291 um is missing), since ``dbWirePathItr`` does not return
them, which moves some markers around.

Check and repair of the held route (trial 6)
--------------------------------------------

``flow/eco_check.tcl`` reads the spliced DEF and runs the checker over
10 um tiles that the newly routed nets touch (1 um halo), joined into runs
along each row; it keeps the markers that name a newly routed net and
another net, and names both nets to the next routing pass, which routes
them with everything else held. On the trial-5 database it found 52
markers against sign-off's 51: every pair of nets and rule that sign-off
names, and one end-of-line keep-out on M2 (``net12837`` and ``net20385``)
that sign-off does not, so it fails where sign-off fails. A whole check takes
about 9 s a run for reading the block, whatever the run's size.

``make eco-route-held HELD_VARIANT=eco_held2`` on 14 threads, working tree of
this record:

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - DEF of the ECO's database, pass 1 (720 nets)
     - 13.2 min
     - 4 router violations left after 6 iterations; peak 16.9 GB
   * - pass 2 (4 held nets released)
     - 3.8 min
     - clean
   * - splice, check 1 (724 nets, 40 runs)
     - 11.3 min
     - 52 markers, 81 nets to route again
   * - pass 3 (81 nets)
     - 12.7 min
     - clean for the router; peak 14.9 GB
   * - splice, check 2 (81 nets, 22 runs)
     - 7.3 min
     - 41 markers, 56 nets to route again
   * - pass 4
     - stopped
     - 

The loop did not converge: after 48 minutes it still had 41 markers.
Each routing pass costs 10 to 13 minutes however few its nets, since the
router's first two iterations visit every part of the block (3.5 to 4.5
min each). About eight of check 2's markers repeat check 1's, because
check 1 had split the markers' sources as a Tcl list, which drops the
escapes in names such as ``buffer_write_data\[1799\]``, so those held nets
were not released; the check now splits them as text and stops on a name
it cannot find. The rest are new neighbours of the rerouted nets. With the
whole-block route at about 67 minutes, the held route saves memory (17 GB
against 43.6 GB) but not time, so ``make eco`` keeps the whole-block route
and ``make eco-route-held`` stays a trial.

Whole-block route in steps
--------------------------

The whole-block ECO route of the clean build took 53 min of detailed
route: its first iteration (25.6 min) routed the nets without wires and
left 446 markers, the second (24.8 min) visited the whole block again and
left 39, and two short ones ended at none. The router visits every part
of the block in an iteration while more than 100 markers are left; at 100
or fewer it visits only the parts around them. We tried the router's
single-step mode (``detailed_route -single_step_dr``, then ``drt::step_dr``
steps and ``drt::step_end``) on the ECO's database (``6_0_fast.odb`` of
variant eco), hoping that one incremental step could leave few enough
markers for the cheap steps to take over:

.. list-table::
   :header-rows: 1

   * - Try
     - First step
     - Pin access
     - First step's time, peak
     - Markers left
   * - 1
     - incremental, maze end 3, marker cost 0 (the stock first iteration)
     - 7.8 min
     - 20.9 min, 43.6 GB
     - 461
   * - 2
     - incremental, maze end 8, marker cost 32
     - 7.1 min
     - 20.6 min, 43.6 GB
     - 486

With over 100 markers left, try 1's second step visited the whole block
again (5.7 min for its first 20%, 35 GB), as the stock second iteration
does; both tries were stopped there. The markers after the first step lie
on M2 to M6 (try 2: 233 shorts, 105 end-of-line keep-out, 43 metal
spacing), so they are new routes meeting kept wires along their length,
not only at the new cells' pins, and releasing the wires of the changed
cells' neighbours would not remove them. ``make eco`` keeps the stock
route, and the ECO's final database is the one signed off before (its
files were put back after the tries).

Probe: hold at FF by threshold-voltage swaps alone
--------------------------------------------------

A swap between the LVT, RVT and SLVT flavours of a cell keeps its
footprint and pins, so it needs no routing. On the routed block before the
ECO (``6_0_routed.odb`` with its SPEF, flow's SDC, FF alone in the
session), a scratch script swapped every LVT or SLVT cell that drives a
point of a path under 2 ps of hold slack, launching registers included,
to RVT, six passes in all:

.. code-block:: text

   FF hold before: 306 endpoints, worst -12.5 ps
   pass 1: 354 paths under 2 ps, swapped 431
   ...
   pass 6: 6 paths under 2 ps, swapped 2
   FF hold after 655 swaps: 4 endpoints, worst -8.2 ps

The four left are clk_half to clk_core pointer crossings
(``u_table_unit.u_op_queue.read_pointer[2]`` to ``read_pointer_seen[2]``
and the like), whose launching register and gate are RVT already and whose
capture clock arrives 74 ps after the launch clock at FF. The swaps' cost to
setup at SS was not measured in the probe; the ECO below handles it.

Sign-off on 13 cores
--------------------

``make signoff`` now runs the sign-off command on 13 cores and the
project's own checks beside it at a lower priority (``nice``). The two
ran so on the final database (the timing ECO of 838565f on the clean
build of 5218382), from the tree of commit b5d2274, as ``make -k -j 2
signoff-run nice-own-checks``; the route and ECO trials above ran on 2
threads beside it for about 40 of its minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 3660 s
   PASS  routing      6 of 6 items passed, 5293 s
   SIGNOFF PASS usrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:28:26
   Maximum resident set size (kbytes): 19055800

The run took 88 min against 104 min on 10 cores, with the routing check
(88 min) as its longest part, and its figures equal the earlier runs'
(``runs/signoff.csv`` did not change). The own checks ended before it:
four-state reset, divider phase, scan flush, floorplan check and the views'
read-back pass. The clock report fails, as before, on the one miss that
stands in ``signoff/pending`` (clk_core insertion at SS, 389.9 ps mean
against 350 ps), so the target ends with an error.

Timing ECO with swaps and a routing in steps (ecovt)
----------------------------------------------------

``make eco`` of commit d4371ec adds two phases ahead of the buffering ones.
At FF every LVT or SLVT cell that drives a path short of the 2 ps hold
margin takes its RVT flavour (up to six rounds). At SS a swap on a path
short of the 5 ps setup margin is taken back, the cells of paths that still
miss setup take the next faster flavour, and hold at SS gets the same
rounds as FF, less any swap that would leave the cell's setup slack under
5 ps. The buffering phases then mend what is left, and the route phase
runs the router's first iteration as a single step, then steps that mend
markers. The phases ran by hand with the target's settings in variant
ecovt, from the branch phase's database of the clean build; the swap and
buffering phases on 2 threads beside the sign-off run above, the route on
14 threads alone:

.. list-table::
   :header-rows: 1

   * - Phase
     - Time
     - Result
   * - swaps at FF
     - 8 min
     - 878 swaps; FF hold 306 endpoints (-12.5 ps) to 4 (-7.9 ps)
   * - swaps at SS
     - 8 min
     - 21 FF swaps taken back, 22 cells faster, 25 slower; SS setup 0 endpoints (worst +10.0 ps), SS hold 0 (+5.3 ps)
   * - repair at SS
     - 5.3 min
     - 3 buffers for slew (the same 3 as in the ECO of 838565f), 6 nets to route
   * - repair at FF
     - 5.2 min
     - FF hold 3 endpoints (-1.8 ps); 12 hold buffers, 24 nets to route
   * - route
     - 35.3 min, 43.8 GB
     - 30 nets; pin access 7.8 min; step 0 21.5 min, 91 markers; step 1 3.1 min, none; no antenna fault

The ECO of 838565f had inserted 5 buffers and 5 hold buffers at SS and 349
hold buffers at FF, and its route took 76 min. Here the route's second
step visits only the parts around the 91 markers, where the stock second
iteration visited the whole block again. The router's peak stays at the
full route's 43.8 GB, since the first step still visits every part of the
block.

Sign-off's timing, electrical and LVS checks pass on the result
(``signoff run signoff/usrx.toml --only slack,electrical,lvs -D
variant=ecovt -j 8``, 21 min, beside a CI run):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 819 s
   PASS  electrical   13 of 13 items passed, 1235 s
   PASS  slack        36 of 36 items passed, 1241 s
   figures: period_ns=1 setup_slack_ns=0.010044 hold_slack_ns=0.002061

Setup is +10.0 ps at SS (+9.8 ps on the ECO of 838565f), and hold +5.2 ps at
SS, +6.1 ps at TT and +2.1 ps at FF. Routing, DRC, the power and drop
checks, gatesim and the own checks have not read this database; the next
``make signoff`` builds it again and runs them all.

Not done
--------

No whole sign-off run has read the swapped ECO's database. ``make
signoff`` has not run end to end. By the measured stages it would take
about 6 h (clean build 3 h 25 min, ECO about 70 min with two of its phases
measured on 2 threads, sign-off 88 min), against 6 h. The held route's
check was changed after trial 6 (sources split as text) and then run only
on one net.
