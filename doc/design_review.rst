Design review
=============

The plan was reviewed before any design work by readers who had only the
requirements and the plan, and again by a second reading of the plan. Each row
below is a failing case that was shown step by step, with the fix now in the
specification and the test or run that covers it. Rows S1 to S6 were found
while the specification was written.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reorder that waits for whole symbols, with the eight channels'
       symbols ending together, first reads channel 1 about 2 us after its
       symbol ends, when its first words are already overwritten; 731 of 2048
       words a symbol are lost.
     - serious
     - The reorder follows each writer in write order, one word or more
       behind, round-robin over channels; blocks of different channels
       interleave beat by beat. A word then has one symbol less the reorder's
       lag before it is overwritten.
     - bench runs ``workload`` (aligned symbols, full rate),
       ``overflow``, ``alternating``
   * - R2
     - One live map per channel cannot be rewritten between two frames in
       time, so a user change at a frame boundary tags at least eight
       minislots with the wrong user.
     - serious
     - The map registers hold the next frame's map; the first symbol copies
       each code into the estimate entry, which is the active map.
     - bench run ``map_rewrite``
   * - R3
     - Ranging results are overwritten by the next data symbol within 0.1 us,
       and the reorder reads coefficient bits as a user.
     - serious
     - Reserved codes 254 (probe) and 255 (unused). Probe entries take only
       the ranging engine's writes and keep the result across frames; the
       reorder sends nothing for either code.
     - bench run ``ranging``
   * - R4
     - Packing on clk_qtr samples the demapper's 1 GHz output once in four
       cycles, losing three subcarriers of four.
     - minor
     - Packing and the beat queue are on clk_core; only the output stage and
       its port registers are on clk_qtr.
     - bench run ``orders``
   * - R5
     - A div_sync that reloads the counter in mid-traffic gives both divided
       clocks a 1 ns period; a held div_sync stalls or frees the gates.
     - serious
     - div_sync is taken on its rising edge; a phase change holds the phase at
       3 for four cycles, so periods only stretch; the running phase and a
       held level change nothing.
     - bench run ``div_sync`` (div_phase against the model cycle for cycle)
   * - R6
     - An APB write to a user entry read at t and written at t+3 undoes an
       estimator update at t+1 or t+2.
     - serious
     - APB table writes are read-merge-write operations in the estimator's
       queue, in order with the updates.
     - bench run ``apb_tables``
   * - R7
     - core_rst_n in mid-symbol: pre-reset words are sent as data, blends
       start from stale estimates, a block is cut with no llr_last.
     - serious
     - After reset every channel is disarmed and restarts at a frame's first
       symbol (plain writes); the reorder reads only words written since
       arming; a block cut by re-arming is closed by an error beat.
     - bench runs ``core_reset``, ``arming``
   * - R8
     - A divider gate in series with a leaf buffer puts 50 to 70 ps at SS
       between a divided leaf and a core leaf, against an 80 ps budget.
     - serious
     - Each divider gate is a leaf driver hung from the core tap; no gate in
       series with a divider gate (divided registers are never clock gated).
       The flow clones every clock gate per cluster of 24 registers and sizes
       it by load, so the divider gates stand as leaf drivers.
     - clock tree trials at placement (stock tree: mismatch up to 172 ps;
       cloned ICGx1 gates: up to 233 ps; both misses); the flow's clock tree
       step, clock report after repair: 64 ps at SS and 36 ps at FF with
       placement parasitics (met); clock report from the routed database:
       73.5 ps at SS and 46.7 ps at FF (met)
   * - R9
     - A buffered M5 trunk puts the east end near 420 ps of insertion.
     - serious
     - M7 trunk at double width and spacing with LVT buffers about every
       200 um and M6 taps; the specification budgets 315 ps. Built instead:
       a balanced tree timed and routed on M6 and M7, since a trunk with taps
       would spread the arrivals along the strip (Clock tree in the
       specification).
     - clock tree trial at placement (stock tree: 613 ps mean insertion on
       clk_core, a miss); the flow's clock tree step: 536 ps mean, 667 ps at
       most at SS, still a miss; routed clock report: 566 ps mean, 701 ps at
       most at SS (a miss)
   * - R10
     - Turned R90 the estimate table's pins face the south core edge, and in
       any quarter turn its M4 supply stripes run parallel to M5.
     - minor
     - Superseded by C5: the table stands upright.
     - floorplan check (macro orientation); routing trial of the table's
       nets after the first placement (0 violations, grid connected)
   * - R11
     - About 258 LLR port registers on one leaf give 73 to 85 ps of clock
       slew against the 60 ps limit.
     - minor
     - Three or four leaves of equal length from one tap. Built instead:
       the port registers sit on cloned clock gates like every other
       register.
     - sign-off clocks check on the routed block: clock pin slew fails on
       9,841 of 31,116 register clock pins (up to 321 ps at TT against
       60 ps), because each gate drives its registers without a buffer;
       open

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - After a core reset the frame count starts at a chance symbol and no
       register can move it, so grants that change at the headend's frame
       boundaries are applied three symbols late.
     - serious
     - A channel discards input until firmware arms it through the ARM
       register; the next subcarrier 0 starts a frame. Arming again realigns
       the count at any time.
     - bench run ``arming``
   * - C2
     - Order and scale have one live copy per user, so an order change at a
       frame boundary must land in a 78 ns gap that llr_ready stalls move by
       up to 20 us.
     - serious
     - Each user entry holds sets A and B; ORDER_SELECT names the set, and its
       bit is copied into each minislot's entry at the frame's first symbol.
     - bench run ``map_rewrite``
   * - C3
     - An overrun between two blocks sends no error beat, and the next user's
       partial block leaves as if complete.
     - serious
     - An error beat follows every loss, open block or not, carrying the
       symbol count and minislot at which output resumes.
     - bench run ``overflow``
   * - C4
     - The synchronizer's output falls asynchronously but feeds synchronous
       reset logic, so a reset near a clk_half edge can write a wrong SRAM
       entry that survives the reset.
     - serious
     - core_rst_n passes a plain two-stage synchronizer for assertion and
       release, and the minimum reset length is 16 core cycles. At entry the
       dividers keep the running phase until the second phase-0 cycle at or
       after t1+2, clk_half takes its reset on its own clock and the LLR
       output from a clk_core register, so every divided period up to the
       forced pulses is nominal (row D1 gives the case that the first form of
       this fix missed).
     - divider phase check (periods around every reset entry, at every
       phase); bench run ``core_reset``; sign-off crossings check
   * - C5
     - ASAP7 is a FinFET process, so the estimate table cannot be turned a
       quarter, and upright it does not fit a 138 um core.
     - serious
     - The table stands upright (R0 or MY only for every macro) and the core
       is at least 172 um tall at 4:1. No 2048x39 macro of another aspect is
       in the kit, so the 52% starting utilization is not reached; the miss is
       listed with its figure.
     - floorplan check (orientation, outline); run record of the first
       placement

Found while specifying
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan forwards a blend result to the next update of the same entry.
       With one operation per two clk_half cycles and the write-back in the
       cycle after the read, the next read always follows the write, so a
       bypass mux would never select and would leave untestable logic.
     - minor
     - No bypass; the fixed slot schedule is the forwarding. Stated in the
       specification (Operation queue and table port schedule).
     - bench run ``apb_tables`` (back-to-back updates of one user)
   * - S2
     - A two-beat ping-pong with credits stalls the reorder: with about 20
       cycles from the read mux to the packer, a minislot cannot be issued
       until the previous one's beats have left, about 20 cycles a minislot
       against the 9.77 needed.
     - serious
     - An 8-beat queue on clk_core with two-beat credits, read by the clk_qtr
       output stage.
     - bench run ``workload`` (throughput figure)
   * - S3
     - The user entry's set select cannot be copied into the estimate entry
       at a first symbol, because the estimate write-back comes before the
       user read in the port schedule.
     - minor
     - The select bits live in the ORDER_SELECT registers, read by the pilot
       front end with the map code.
     - bench run ``map_rewrite``
   * - S4
     - With div_phase a plain counter, a bench or an integrator cannot tell a
       suppressed clk_qtr edge from a real one during an alignment.
     - minor
     - The phase holds at 3 through the alignment and reads 0 in reset, so
       div_phase names every divided edge exactly.
     - bench run ``div_sync``
   * - S5
     - A record that waits for queue space delays its word, and a word whose
       lookup overtakes its record reads a stale estimate.
     - serious
     - Lookups and APB operations enter the queue only with 9 or more of 16
       entries free, so a record always enters in the cycle its word is
       written (at most eight records in 64 cycles, one operation drained in
       four).
     - bench run ``workload``
   * - S6
     - The probe symbol count (up to 8) does not fit the 3-bit count field
       beside a done flag.
     - minor
     - A probe entry counts the symbols still to accumulate, from
       ``2^n - 1`` down to 0.
     - bench run ``ranging``

Review of the first full pass
-----------------------------

The routed block of the first full pass was reviewed against its sign-off run
and clock report. Each row gives the failing case from those reports.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The logic spread over 670 um of the strip and the macro row from 95 to
       550 um, with the west 180 um nearly empty. A balanced tree rooted at
       the sinks' centre 345 um from the port read 566 ps mean and 701 ps at
       most on clk_core at SS, against 350 ps.
     - serious
     - The specification derives the reach from a measured trunk segment,
       the macros and logic are packed into the western 435 um with the
       estimate table at the east end, a hard keep-out holds global placement
       west of it, and a trunk of LVT buffers runs from the port to the
       tree's root.
     - clock report at CTS and on the routed block; floorplan check (reach)
   * - P2
     - Clock gates drove up to 32 registers directly, with 321 ps of slew at
       TT on 9,841 of 31,116 register clock pins against 60 ps.
     - serious
     - Every register hangs from a leaf driver of its own cluster (at most 16
       registers within 20 um), a gate copy or a leaf buffer, sized by load
       to the same delay, and the tree builder balances the drivers' inputs.
     - sign-off clocks check; clock report
   * - P3
     - 17 of the 90 clk_core port registers spread 111 ps at SS against 50 ps.
     - serious
     - The registers of each port interface form leaf clusters of their own
       next to their pins.
     - sign-off clocks check (port skew)
   * - P4
     - Nothing repaired slew or timing after the tree's first repair: setup
       -148 ps at SS, hold -40 ps at FF on 407 endpoints, 565 pins over the
       320 ps slew limit.
     - serious
     - Hold is repaired after the tree in one session per corner, global
       route repairs again with its parasitics at SS, repair_design works to
       20% below the Liberty limits, and the scan reorder reports its hop
       lengths.
     - run table (global route figures); sign-off slack and electrical checks
   * - P5
     - About 2,600 arithmetic cells stood in 80 x 60 um south of symbol
       buffers 1 to 3, where the flow's drop analysis read 12 to 18% at SS.
     - minor
     - The specification bounds local density at 70% in any 20 x 20 um
       window, and the floorplan check measures it. The flow's 12 to 22% came
       from the timer's default activity at SS (209 mW on the final block
       against 83.1 mW on the workload at TT). With sign-off's power, corner
       and M8/M9 resistance, the flow's analysis gives sign-off's voltage on
       every supply pin within 1 uV; sign-off reads 1.22% on the final block.
     - floorplan check (local density); sign-off ir check; run record "IR
       drop: the flow's analysis against sign-off's"
   * - P6
     - Detailed route took 3 h 06 min at 41.6 GB, and the ECO's routing 30 to
       34 GB, against one session of 6 hours for the whole make signoff.
     - serious
     - The packed floorplan at even density is judged at global route before
       any detailed route, and the run table records time and memory per
       stage. On 14 threads the clean build reaches GDS in 3 h 25 min, with
       detailed route at 2 h 18 min. Routed on jemalloc, whose memory falls
       back between the router's batches, the peak is 43.6 GB against
       45.7 GB, still over the bound; both items are listed. The whole
       sign-off run on the final block took 104 and 117 min on 10 cores, and
       88 min on 13 cores with the own checks beside it at a lower priority.
       Routing the ECO's changed nets with every other net held as special
       wiring saves memory (16.9 GB) but not time: the router does not check
       corner spacing or end-of-line rules against special wiring, and a
       check-and-repair loop on the spliced database did not converge (52,
       then 41 markers). The ECO now mends most misses by threshold-voltage
       swaps, which need no routing, and runs the router in single steps: on
       the clean build 30 nets were left to route, in 35 min against 76.
       A clean checkout of commit 1c32993 then ran the whole make signoff
       in 2 h 32 min on another machine of the same kind (detailed route 47
       min at 44.7 GB); the time is met, the memory is still listed. A
       clean checkout of commit afe7893, the released flow, ran it in
       2 h 44 min and ended in SIGNOFF PASS (detailed route 50.5 min at
       44.7 GB, the ECO's route 43.8 GB).
     - run table; run records "Sign-off of the timing ECO's database",
       "ECO route with the unchanged nets held", "ECO route: the held
       route's blind spot, and a whole-block route in steps" and "make
       signoff from a clean checkout"
   * - P7
     - A mutant that delays admission of lookups and APB operations by one
       cycle after every record push survives; the specification gave no
       bound that a test could check.
     - minor
     - The specification states the worst APB table access (14 pclk cycles)
       and, seen at the ports, where an APB table access falls among the
       records in clk_core cycles. The bench times every table access and
       places 32 accesses to a user entry against records at the edges of
       that order, at all four divider phases (run ``apb_latency``). The
       mutant fails 24 of the 32 and is caught: 30 of 30 and 20 of 20 on the
       working tree of commit 5218382 (record "Mutant check", Later runs).
       The specification does not bound how long the pclk side still reads
       the core as in reset after the core reset ends, so the other runs
       keep the pclk phase at which ``core_reset`` passes; that is listed.
     - bench run ``apb_latency``; mutants check
   * - P8
     - The timing ECO's threshold-voltage swaps took every driver on a short
       hold path, and a path's pins begin at the clock source, so clock
       buffers and gates on the launching side took the slower flavour. Its
       trial was judged by the slack, electrical and LVS checks only.
     - serious
     - The clean run of make signoff at commit 1c32993 read clk_core
       insertion of 515.7 ps at most at SS (422.6 before the ECO), skew of
       124.7 ps, and failed sign-off's port register skew (56.2 ps against
       50). Commit 014a08f leaves every driver that the timer counts as
       clock network alone; its ECO on the same routed database reads 423.8
       ps and 73.8 ps, and the whole sign-off run passes; the whole make
       signoff from a clean checkout of commit afe7893 reads 423.7 ps and
       73.8 ps and passes sign-off. A trial of an ECO
       is now judged by the whole sign-off run and the clock report, not by
       a partial run.
     - run record "make signoff from a clean checkout"; clocks check;
       clock report

Review of the floorplan and clock redesign
------------------------------------------

The packed floorplan and the leaf-driver clock structure were reviewed by a
reader who had only the requirements and the changed plan, working from the
Liberty and LEF views.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - An SRAM clock pin is 25 fF. Put on the nearest register leaf, a BUFx4f
       with 16 registers and one SRAM drives 43 fF, 84 ps of slew at TT and
       80 ps of delay at SS against 48 ps, and the nearest leaf can belong
       to another gate or enable.
     - serious
     - Each SRAM has a leaf driver of its own on its own clock net and
       enable, sized for its load (BUFx10 or ICGx8DC, LVT).
     - clock report (SRAM arrivals); sign-off clocks check
   * - F2
     - About 2,000 leaf drivers need three to seven levels above them. A lean
       tree to the farthest sink reads 333 ps at SS (361 ps as a binary
       H-tree), not the 300 ps of a per-length budget, before detours.
     - serious
     - The budget in the specification counts levels as well as length. A
       40 ps transition in place of the port driver on the clock pins was
       tried and taken out, because the specification's BUFx2 drives every
       input.
     - clock report at CTS, SS and FF
   * - F3
     - The gate copies were RVT in the wrapper: ICGx5_R takes 64 ps at SS
       against 48 ps for BUFx4f_L, and a one-register buffer leaf takes 26 ps
       against a sixteen-register gate's 64 ps, 38 ps of the 80 ps mismatch
       budget before any tree skew.
     - serious
     - Every leaf driver is LVT and sized by its estimated load to about
       45 ps at SS and 22 ps at FF, from the Liberty tables.
     - clock report (mismatch at SS and FF)
   * - F4
     - 258 LLR port registers split 16 x 16 + 2 leave a two-register leaf
       18 to 26 ps early, using most of the 30 ps port window.
     - minor
     - Clusters are cut in halves, so an interface's clusters differ by one
       register at most, and each driver is sized by its load.
     - sign-off clocks check (port skew)
   * - F5
     - The placeable area west of the keep-out is 43,200 um2, not 45,000,
       so the average density is 0.53 against a global placement target of
       0.55.
     - minor
     - Figure corrected. A run at a target of 0.62 is compared with 0.55 at
       global route.
     - run table
   * - F6
     - With the estimate table in the middle, two full-height walls (the user
       table under symbol buffer 3, and the estimate table) leave only M6
       and a few M2 and M4 tracks for east-west routes, while the read mux
       and write buses cross them.
     - minor
     - The estimate table stands at the east end of the row with the
       estimator column west of it and the user table under symbol buffer
       7, so the south band runs unbroken from the west strip to the output
       stage.
     - global route overflow (run table)
   * - F7
     - Cells and macros fill 42% of the core against the 52% target.
     - minor
     - None in this outline: the upright table sets the height and 4:1 the
       width, and nothing is added to reach the target. Listed in the
       pending items.
     - floorplan check (utilization)

Findings of the closure runs
----------------------------

Found in the flow's own reports and probes during closure, not by a
reviewer.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The SRAMs clocked level with their write registers, and their views
       ask about 55 ps of hold with the early derate: 247 to 264 of the 267
       input pins of each symbol buffer missed hold at FF by up to 42 ps,
       and the hold sessions put 13,886 buffers into the 20 um pin channels,
       96.6% local density at global route against 70%.
     - serious
     - After the tree is built, each SRAM's leaf driver takes its clock from
       an ancestor net at least 90 ps earlier at SS (52 to 120 ps came
       out), and the hold sessions may use the HB delay cells: 3,560 hold
       cells, worst window 68.1% at global route.
     - floorplan check (local density); run table; sign-off hold
   * - R2
     - Each SRAM's advanced clock comes from one BUFx12f at an ancestor near
       the tree's root, 90 to 294 um from the SRAM's leaf driver. On the
       routed block the longest branches lose what they gained: symbol
       buffers 6 and 7 clock at 371 and 391 ps at SS (335 and 343 ps at the
       tree step), level with their registers, so symbol buffer 7 misses
       hold at FF by up to 30 ps, and the 294 um branch to the estimate
       table's divider gate has 326 ps of slew at SS and 320 ps at TT and
       FF (sign-off's limit is Liberty's 320 ps).
     - serious
     - The branch runs north first, then east or west, with a BUFx12f
       repeater at least every 100 um of its path, and its ancestor must
       lead by 90 ps plus the branch's estimated delay (27 ps a stage and
       0.09 ps a micron at SS). The clock tree step builds it, and the
       timing ECO's first phase repeats any branch still too long. At the
       tree step of the clean build of commit 5218382, nine branches got
       one or two repeaters and the SRAMs clock at 273 to 320 ps at SS,
       80 to 118 ps ahead of their leaf drivers' inputs.
     - clock report (SRAM arrivals on the routed block); sign-off slack and
       electrical checks

Review of the clock distribution
--------------------------------

The Clock tree section, rewritten for the distribution of our own, was
reviewed by a reader who had only the requirements and that section. Each
row is the reader's case with our answer. The placed-block figures come
from try 6 of the record "Own clock distribution", the routed ones from run
4 of the record "make signoff from a clean checkout", which stopped in the
timing ECO's route before its sign-off run. Rows whose check is sign-off's
or the floorplan check's stay open until a run of this structure ends.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The latest register's ten stages sum to 334.7 ps at SS on the placed
       block, 4.7 ps over the 330 ps bar, so with about 20 ps for routing
       the routed block would read about 355 ps against 350 ps.
     - serious
     - Not fixed at the tree step. Rooting nearer the east (try 8) and
       longer unrepeated branches (try 7) made the maximum worse, and the
       leaf drivers are kept as released. The routed block reads 327.2 ps,
       7.5 ps under the placed figure, since the upper levels route at
       double width.
     - clock report on the routed block (run 4, before the ECO)
   * - C2
     - The west map registers are reached east along the trunk to the
       root and back west, and the section gave no figures for that branch.
     - moderate
     - The west branch runs 139 um without a repeater, so its registers are
       not the latest (the latest per 100 um of x all read 333 to 335 ps in
       try 6). The map registers are on clk_core.
     - clock report stage tables (try 6)
   * - C3
     - The 20 um pin channels leave 15 um of legal sites beside the halos,
       for the write registers, their leaf drivers, node buffers moved out
       of a halo and the hold cells, and no channel density was given.
     - moderate
     - The floorplan check measures the worst 20 x 20 um window on the
       routed block against 70%, channels included.
     - floorplan check on run 4 resumed at the ECO route: one window at
       70.6% in the pin channel of symbol buffers 4 and 5 (listed miss)
   * - C4
     - The estimate table's SRAM clock gains only 42 ps on its leaf driver's
       input at SS, 18 ps ahead of the clk_half mean, and about 29 ps at FF
       by the tree's ratio, less than the 33 to 47 ps its write pins need.
     - moderate
     - Not changed: its branch from the root runs 360 um. Hold at its pins
       is repaired at FF like any other, and sign-off judges hold at FF. On
       run 4 resumed at the ECO route the table clocks at 330.8 ps, after
       the clk_half mean of 316.6 ps, so the case stands.
     - clock report (run 4 resumed); sign-off slack, hold at FF (open)
   * - C5
     - With 5% OCV the uncommon parts of an SRAM branch and its registers'
       paths cost about 22 ps of hold at SS, and pessimism on the common
       trunk is not removed unless reconvergence pessimism removal is on.
     - moderate
     - Sign-off removes common path pessimism (its reports'
       "clock reconvergence pessimism" row).
     - sign-off slack (open); worst paths in the run record
   * - C6
     - SRAM branch repeaters that fall on a macro move to a halo edge and
       stretch a segment past 100 um, and the slew at the SRAM pins was not
       given.
     - moderate
     - The timing ECO repeats any branch still longer than the spacing, and
       sign-off's electrical check judges slew at every pin.
     - sign-off electrical (open)
   * - C7
     - Write setup into the SRAMs falls from 344 ps to at least 217 ps at
       SS with the largest advance, and rests on a typical-only view.
     - holds
     - The SRAM timing is marked as an estimate in the README's sign-off
       notes.
     - sign-off slack (open)
   * - C8
     - The section said the divided clocks lie within the clk_core range,
       but clk_half reached 343.7 ps against 334.7 ps, and mismatch was
       defined only within a region.
     - moderate
     - The figure was from an earlier try. Try 6 reads 335.4 ps on
       clk_half, and the text now gives both divided ranges and says that
       the clock report takes the mismatch over every functional crossing
       endpoint.
     - clock report (try 6; run 4 before the ECO)
   * - C9
     - The divide enable reaches every divider gate copy each cycle, and
       the estimate table's gate now clocks 42 ps earlier.
     - minor
     - Its setup is an ordinary path that sign-off times at SS in both
       modes.
     - sign-off slack (open)
   * - C10
     - Skew of the divided clocks could not be judged without their
       earliest arrivals.
     - minor
     - The section now gives them (36.2 and 23.9 ps of skew at SS).
     - clock report (try 6; run 4 before the ECO)
   * - C11
     - At FF clk_core reads 228.6 ps at most and 54.4 ps of skew.
     - holds
     - 
     - clock report at FF (try 6; run 4 before the ECO)
   * - C12
     - In shift mode every core-family leaf pulses each cycle, so chain
       hops across the east branch's repeater or across a crossing could
       miss hold at FF by 17 to 24 ps.
     - moderate
     - The flow's constraints leave scan_en free, so hold repair and the
       ECO see the shift paths, and the chains are stitched again in clock
       arrival order after the tree. Sign-off judges hold in shift mode.
     - sign-off slack, shift mode at FF (open); scan flush (open)
   * - C13
     - The pclk tree had no figures.
     - moderate
     - The clock report gives pclk (184.3 ps at most, 14.1 ps of skew at
       SS on the placed block), and chain 0 holds the pclk flops alone.
     - clock report (run 4 before the ECO)
   * - C14
     - The 23 ps of the port driver rest on a driving cell that the
       requirements do not name.
     - minor
     - The BUFx2 driver of every port is a locked limit, set in the
       constraints, and both the clock report and sign-off count arrivals
       from the port.
     - sign-off sdc check
   * - C15
     - The section said every register sits the same number of stages from
       the pin, yet the east branch has a repeater and the earliest branch
       none, and 69.7 ps of skew leaves 10.3 ps for routing.
     - moderate
     - The claim is corrected. A matching stage on the other branches would
       take out about 33 ps of skew without moving the maximum; it was not
       added, since the maximum is the open item.
     - clock report (run 4 before the ECO)
   * - C16
     - The 20 ps routing allowance rests on the old tree alone, and the
       double-width nets on M6 and M7 may crowd those layers.
     - moderate
     - Run 4 routed the block with no global route overflow, and its
       latest register reads 327.2 ps at SS, 7.5 ps under the placed
       figure.
     - clock report (run 4 before the ECO); global route overflow 0
   * - C17
     - The count of 345 SLVT buffers and the 0.3% share did not add up.
     - minor
     - The section now lists them (341 nodes, two trunk buffers, one branch
       repeater, the SRAM feed) against the block's 129,000 cells; the
       floorplan check measures the share.
     - floorplan check (open: run 4 stopped before it)
   * - C18
     - Some rules contradicted their examples: a 147 um branch with a
       repeater under a 150 um rule, and a last-level BUFx12f case that
       never occurs.
     - minor
     - The branch is 153 um (147 east and 6 south), and the section says
       the packed floorplan has no last level of eight or fewer.
     - 
   * - C19
     - The SRAM hold figures rest on a typical-only view with a 10% early
       derate that the requirements do not give.
     - minor
     - The 10% derate on the SRAMs is in our constraints, because their
       views are typical only, and the README lists timing through the
       SRAMs as an estimate.
     - sign-off slack (open)
   * - C20
     - Found by sign-off on run 4 resumed at the ECO's route, not by the
       reading: the double width (64 nm) of the distribution's rule breaks
       M6.W.3 (275 markers) and M7.W.3 (28), which bar even multiples of
       the 32 nm minimum.
     - serious
     - The rule takes 160 nm, the next width in the technology LEF's width
       table, with the LEF's spacing, and the SRAM branches take it too
       (commits fd4d08d and 9b9cd7d, run record "Wide clock wires, SRAM
       branches and the hold estimate").
     - sign-off drc, passed in run 6 of the record "make signoff from a
       clean checkout" (commit 9b9cd7d)
   * - C21
     - Found by the floorplan check on the same database: one 20 um window
       at 70.6% in the pin channel of symbol buffers 4 and 5, filled by
       144 hold cells on symbol buffer 5's SRAM write pins, which the hold
       sessions put in under the platform's 51 ohm/um clock wire.
     - moderate
     - The hold sessions estimate clock wires on M7 as the tree step does,
       and the SRAM branches use SLVT BUFx16f: 1,409 hold cells instead of
       3,349 and a densest window of 66.2% on the placed block (trial s3).
     - floorplan check, passed in run 6 (densest window 66.3%)
   * - C22
     - Found by sign-off on run 6: four shorts on M6 between the 160 nm
       clock net clock_node_net_2_3 and four signal nets (x 207 to 219 um,
       y 86.7 to 86.8 um), which the router's own checker did not report;
       LVS sees them as one short.
     - serious
     - The shorts come from the ECO's route: on run 6's routed block before
       the ECO the clock net has only its own wire in that window, and the
       four nets' M6 wires there were laid by the ECO's route, one 64 nm
       track from the wide wire's centre line. The detailed router reads a
       kept wire at its layer's default width (32 nm) and drops the path's
       rule, so it saw room there. The ECO's route now destroys and routes
       anew every net on a non-default rule (119 on run 6's database),
       which the router then routes at the rule's width (commit 5feb1d2).
     - sign-off routing and lvs, passed in run 7 of the record "make
       signoff from a clean checkout" (commit 5feb1d2)
   * - C23
     - Found by sign-off on run 6: hold at FF misses by 2.6 ps on the input
       port fft_q[1] to u_input_stage.port_q[1], after the ECO's fast
       session ended clean on its estimates.
     - moderate
     - The ECO repairs hold against the placement estimate of every net it
       changed. Its fast session ended at +2.0 ps worst hold on those
       estimates (2 ps margin), and sign-off read -2.6 ps on the extracted
       routes, 4.6 ps less. The ECO's hold margin is now 8 ps (commit
       5feb1d2).
     - sign-off slack: not shown yet, since run 7 missed hold for the
       reason of C24
   * - C24
     - Found by the clock report and sign-off on run 7: the wide nets,
       routed anew in the ECO's session on that session's own global
       route, moved 1.3 mm from the 160 nm M6 and M7 wires to narrow M3 to
       M5. clk_core's latest arrival at SS rose from 326.2 to 350.8 ps and
       its skew from 72.6 to 93.5 ps (81.0 at FF), after the ECO had
       repaired timing on the old clock wires: setup -14.3 ps at SS, hold
       -9.3 ps at FF, clk_core port register skew 50.6 ps.
     - serious
     - Partly fixed. The ECO's route gives the wide nets back the main
       global route's guides after its own global route; on run 7's
       repaired database that brought clk_core back to 331.1 ps at most
       and 76.1 ps of skew at SS, with clocks and setup passing at
       sign-off, but the SRAM branches still came out up to 16 ps late and
       hold at FF missed by 8.5 ps on 108 symbol buffer write pins (run
       record "make signoff from a clean checkout", trial eco_t1). Open:
       the wide nets have to keep their wires through the ECO's route.
     - clock report and sign-off slack and clocks on the trial eco_t1; a
       clean make signoff has not been run

Findings on release 1.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The records named the worst setup path's unit only.
     - minor
     - The run record of make signoff gives the worst setup paths at SS
       (func and shift) and the worst hold path at FF with their clock
       arrivals, cut from the sign-off reports by ``make worst-paths``.
     - run record "make signoff from a clean checkout"
   * - W2
     - The README's cell row put 119,762 cells beside a 100,000 ceiling and
       read as a miss.
     - minor
     - The row states the size check's bar (1.5 times the planned 100,000,
       buffers and ties aside) and the plan.
     - README
   * - W3
     - Closed items were listed without the sign-off notes that qualify
       them.
     - moderate
     - The README gives each note with its figures and lists what stays
       unproven.
     - README
   * - W4
     - The record did not say whether make signoff fits the machine
       without swap.
     - minor
     - The record states the memory and swap of the machine and that no
       run without swap has been recorded; the route memory item stays
       open.
     - run record "make signoff from a clean checkout"

Findings on the RTL of release 1.0
----------------------------------

Four defects of the released RTL were shown at the ports or in simulation of
the RTL. Each row gives the case, the mend and the test that fails on the
released RTL and passes on the mended one.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - At core reset entry the divider gates were forced open one divided
       edge before half_reset and qtr_reset acted, so at every entry phase a
       clk_half edge came 1.0 ns after one at which the estimator still
       worked. Both tables captured at it (in the case core_reset, the
       estimate table's write-back of channel 0 minislot 63), and clk_qtr
       had a working edge off the decoders' grid.
     - serious
     - The dividers run on through entry to the second phase-0 cycle at or
       after t1+2 before the force, clk_half resets from its second edge
       from t1+2, and the LLR output resets at the first phase-0 edge from
       t1+3 from a clk_core register, so that llr_valid is low by the eighth
       edge of the reset at every phase.
     - divider phase check (63 short periods on the released RTL); bench run
       ``core_reset``
   * - D2
     - At the full input rate with every minislot a user minislot of order
       12, a backlog drained at 92 to 94% of one beat per clk_qtr cycle,
       because four lookups in flight cannot supply a user minislot every 8
       core cycles when each waits behind queued records. Decoders that take
       86% of clk_qtr cycles then lose data.
     - serious
     - Eight lookups in flight and an eight-entry lookup result queue. The
       APB bound is unchanged, since lookups enter under the same admission
       limit.
     - bench run ``llr_drain`` (an unlisted error beat on the released RTL)
   * - D3
     - Between a symbol's last word and the next subcarrier 0,
       CHANNEL_STATUS read 256 words behind (0x01000001 after 512 words).
     - minor
     - Symbol count and minislot both come from the writer position.
     - bench run ``channel_status``; the last read of ``workload``
   * - D4
     - A re-arm 30 to 70 cycles after llr_ready rose, while other channels'
       beats filled the bus, dropped the queued error descriptor of a loss
       that LOSS_STATUS and LOSS_COUNT had already counted.
     - minor
     - A loss is counted when its descriptor is loaded for hand-over, from
       where it is always sent.
     - bench run ``rearm_loss`` (LOSS_COUNT 1 without its beat on the
       released RTL)
