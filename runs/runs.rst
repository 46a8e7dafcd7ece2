Runs
====

One line per run of the flow. Slack and TNS are at SS in ns unless marked,
from the flow's own reports at the stage reached, or from sessions of one
corner each where the record says so, with ideal clocks before a clock tree;
area is standard cells plus macros. Time and peak memory are given per stage
from the run on, with the thread count.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Time and peak memory
     - Record
   * - first synthesis, CHANNELS 8 and 6
     - 224ab4d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 43,019 (8), 35,193 (6)
     - 
     - First synthesis and the CHANNELS decision
   * - first placement
     - 224ab4d
     - detailed placement
     - -0.176
     - -14.13
     - -0.017
     - routability 1.03
     - not run
     - 46,499
     - 
     - First placement of the full design
   * - estimate table routing and grid trial
     - 224ab4d
     - detailed route of the table's 92 nets
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 
     - Routing and power trial of the estimate table
   * - clock tree trial
     - 224ab4d
     - clock tree on a copy
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree trial on the first placement
   * - placement regions by unit
     - 224ab4d
     - resizer (detailed placement failed)
     - -1.234
     - -196.6
     - 
     - routability 1.26
     - 
     - 
     - 
     - Placement regions by unit
   * - speed script, re-pipelined RTL
     - 9223651
     - detailed placement
     - -0.112
     - -3.64
     - -0.014
     - 
     - 
     - 
     - 
     - Synthesis mapping for 1 GHz
   * - area script, re-pipelined RTL
     - 9223651
     - detailed placement
     - -0.061
     - -0.35
     - -0.015
     - 
     - 
     - 
     - 
     - Synthesis mapping for 1 GHz
   * - own delay script
     - 9223651
     - global placement (stopped)
     - -0.144
     - -1.55
     - -0.014
     - 
     - 
     - 
     - 
     - Synthesis mapping for 1 GHz
   * - area script, func scan budget 0.1
     - fc7c5fa
     - detailed placement
     - -0.018
     - -0.03
     - -0.015
     - 
     - 
     - 46,904
     - 
     - Placement of the re-pipelined design
   * - area script, 24 chains, reorder restart fix
     - a7412f9
     - detailed placement
     - -0.069
     - -0.53
     - -0.015
     - routability 1.02
     - 
     - 47,052
     - 
     - Placement of the re-pipelined design
   * - stock clock tree and global route
     - a7412f9
     - global route
     - -1.639
     - -147.2
     - -1.263
     - 0
     - not run
     - 
     - 
     - Stock clock tree and global route
   * - equalizer z and P over two stages, credit count
     - 4329eaa
     - detailed placement
     - -0.044
     - -0.10
     - -0.014
     - routability 1.02
     - 
     - 47,220
     - 
     - Placement of the re-pipelined design
   * - clock tree with divider gates cloned per leaf
     - f7aa627
     - clock tree on a copy
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Clock tree trial with the divider gates as leaf drivers
   * - clock tree step, variants v1 to v7 (v7 kept)
     - 5d38021
     - clock tree, no repair
     - -0.416
     - 
     - -0.350
     - 
     - 
     - 
     - 
     - Clock tree step of the flow
   * - first full pass, clock tree and repair
     - d9244b9
     - clock tree, repaired
     - -0.0001
     - 
     - -0.004 (FF)
     - 
     - 
     - 
     - 
     - First full pass to GDS
   * - first full pass, global route
     - d9244b9
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - 
     - First full pass to GDS
   * - first full pass, detailed route
     - d9244b9
     - detailed route, not finished at landing
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - First full pass to GDS
   * - first full pass, detailed route to GDS and whole sign-off run
     - d9244b9
     - GDS, whole sign-off run
     - -0.148
     - -4.77
     - -0.040 (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 49,751
     - detailed route 3 h 06 min, 41.6 GB (12 threads)
     - Routed block, GDS and the first whole sign-off run
   * - timing ECO on the routed block
     - cdbe90e
     - repair in both sessions; routing of the changed nets stopped twice by the memory limit and once to free the machine
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - Routed block, GDS and the first whole sign-off run
   * - packed floorplan (c2), clock tree and hold repair per corner
     - f64ad5b
     - clock tree, hold repaired at SS and FF
     - -0.050 (SS session, 23 endpoints)
     - 
     - +0.002 (FF)
     - 
     - 
     - 46,582
     - floorplan 2.6 min, global placement 13.3 min (2.9 GB), resizing and detailed placement 4.3 min, clock tree 10.8 min (3.2 GB), hold 16 min; 5 to 8 threads
     - Packed floorplan and leaf-driver clock tree
   * - packed floorplan (c2), global route
     - f64ad5b
     - global route with repair at SS
     - +0.0002
     - 0
     - no miss at SS
     - 0
     - 
     - 46,925
     - 23.1 min, 4.3 GB (10 threads)
     - Packed floorplan and leaf-driver clock tree
   * - SRAM clock advance (s1), clock tree and hold repair per corner
     - ccf0b68
     - clock tree, hold repaired at SS and FF without delay cells
     - -0.049 (SS session, 24 endpoints)
     - 
     - +0.004 (FF)
     - 
     - 
     - 
     - clock tree 11.9 min (3.2 GB, 12 threads), hold 10.5 min (4 threads)
     - SRAM clock advance and delay cells for hold
   * - SRAM clock advance with delay cells (s2), hold repair and global route
     - ccf0b68
     - global route with repair at SS
     - +0.0001
     - 0
     - no miss at SS
     - 0
     - 
     - 48,863
     - hold 9.2 min (4 threads), global route 38.7 min (4.2 GB, 6 threads, beside a route trial)
     - SRAM clock advance and delay cells for hold
   * - SRAM clock advance with delay cells (s2), detailed route to GDS
     - ccf0b68
     - GDS, whole sign-off run
     - -0.024
     - 
     - -0.030 (FF), -0.012 (TT)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 48,863
     - detailed route 2 h 33 min with pin access, 45.7 GB (14 threads); fill and final report 19 min (6.5 GB); sign-off run stopped at 1 h 40 min before its slack and routing checks reported
     - SRAM clock advance and delay cells for hold
   * - clock tree attempts ex1, ex2, ex3
     - f64ad5b
     - clock tree without repair, clock report at SS
     - 
     - 
     - 
     - 
     - 
     - 
     - about 10 min each, 3.1 GB (4 threads)
     - Packed floorplan and leaf-driver clock tree
   * - clean build (base), synthesis to global route
     - 5218382
     - global route with repair at SS
     - -0.055 (flow's repair, 64 endpoints)
     - 
     - no miss at SS
     - 0
     - 
     - 46,925
     - synthesis 4.2 min (1.2 GB), floorplan 2.6 min (1.4 GB), placement 16.7 min (2.9 GB), clock tree 10.7 min (3.3 GB), hold 6.1 min, global route 18.4 min (4.3 GB); 14 threads
     - Clean build with repeated SRAM clock branches
   * - clean build (base), detailed route to GDS
     - 5218382 (route on jemalloc, as fee9986)
     - GDS
     - -0.0072 (ECO session at SS, SPEF, 5 endpoints)
     - 
     - -0.0034 (SS), -0.0096 (FF)
     - 0
     - 0 (router)
     - 48,831
     - detailed route 2 h 18 min with pin access, 43.6 GB (14 threads); fill, final report without drop analysis and GDS 8 min (4.2 GB)
     - Clean build with repeated SRAM clock branches
   * - timing ECO on the clean build (eco)
     - 838565f
     - GDS
     - +0.0089 (after the SS phase, changed nets estimated)
     - 
     - +0.0044 (SS), +0.0021 (FF), changed nets estimated
     - 0
     - 0 (router, four iterations)
     - 
     - branch 0.7 min, SS 6.3 min, FF 4.8 min (14 threads); route 76 min, 43.6 GB; final report with the drop analysis 18.4 min (6.7 GB)
     - Clean build with repeated SRAM clock branches
   * - whole sign-off run on the ECO's database (eco)
     - 2634161 (sign-off configuration)
     - sign-off
     - +0.0098 (sign-off, SS)
     - 0
     - +0.0021 (sign-off, FF)
     - 
     - 0 (sign-off routing, drc, lvs)
     - 48,867
     - 117 min on 10 cores (first run, FAIL on two stale pending rows), 104 min (second run, SIGNOFF PASS); own checks and views beside the first 29.7 min (4 threads)
     - Sign-off of the timing ECO's database
   * - ECO route with the unchanged nets held, trials 1 to 5 (ecotest, eco_held)
     - trials 1 to 4 on the working tree of 2634161, trial 5 on 3955d13 with the splice fix of ed06e91
     - detailed route of the changed nets
     - 
     - 
     - 
     - 
     - 3 shorts with held wires left (trials 1 and 4); none after the second pass (trial 5), but sign-off routing finds 51 corner spacing and end-of-line markers (drc 19)
     - 
     - trial 5: two passes 22 min, 15.9 GB (8 threads); trials 1 to 4 on 4 threads beside a sign-off run
     - ECO route with the unchanged nets held
   * - ECO route with the unchanged nets held, trial 6 with check and repair (eco_held2)
     - working tree of the record, on the ECO's database of 838565f
     - four routing passes and two checks of the changed nets
     - 
     - 
     - 
     - 
     - 52 checker markers after passes 1 and 2, 41 after the repair pass of 81 nets; stopped
     - 
     - passes 13.2, 3.8, 12.7 min, peak 16.9 GB; checks 11.3 and 7.3 min (14 threads)
     - ECO route: the held route's blind spot, and a whole-block route in steps
   * - ECO route in single steps, tries 1 and 2 (eco)
     - working tree of the record, on the ECO's database of 838565f
     - first step of detailed route
     - 
     - 
     - 
     - 
     - 461 and 486 router markers after the first step; stopped
     - 
     - pin access 7.8 and 7.1 min, first step 20.9 and 20.6 min, 43.6 GB (14 threads)
     - ECO route: the held route's blind spot, and a whole-block route in steps
   * - whole sign-off run on 13 cores, own checks beside it (eco)
     - b5d2274 (tree), database of the ECO of 838565f
     - sign-off
     - +0.0098 (sign-off, SS)
     - 0
     - +0.0021 (sign-off, FF)
     - 
     - 0 (sign-off routing, drc, lvs)
     - 48,867
     - 88 min on 13 cores, 19.1 GB; own checks beside it at a lower priority
     - ECO route: the held route's blind spot, and a whole-block route in steps
   * - timing ECO with threshold-voltage swaps and a routing in steps (ecovt)
     - d4371ec (phases run by hand with the target's settings)
     - GDS
     - +0.0100 (after the SS swaps, SPEF)
     - 
     - +0.0053 (SS), +0.0021 (FF, after hold buffers, changed nets estimated)
     - 0
     - 0 (router, two steps)
     - 
     - swaps at FF and SS 8 min each and repairs 5.3 and 5.2 min (2 threads, beside a sign-off run); route 35.3 min, 43.8 GB (14 threads)
     - ECO route: the held route's blind spot, and a whole-block route in steps
   * - make signoff from a clean checkout (base, eco)
     - 1c32993
     - sign-off: SIGNOFF FAIL, port register skew (ECO swapped clock buffers)
     - +0.0099 (sign-off, SS)
     - 0
     - +0.0021 (sign-off, FF)
     - 
     - 0 (sign-off routing, drc, lvs)
     - 
     - 2 h 32 min in all, largest process 44.8 GB (14 threads; sign-off 13 cores); synthesis 2.1 min 1.2 GB, floorplan 1.4 min, placement 9.0 min 2.9 GB, tree 4.3 min 3.3 GB, hold 3.0 min, global route 8.6 min 4.3 GB, detailed route 47.0 min 44.7 GB, fill and GDS 3.2 min, ECO 35 min (route 22.8 min, 43.7 GB), sign-off 39.2 min
     - make signoff from a clean checkout
   * - timing ECO of 014a08f and sign-off on the clean checkout's routed database (eco)
     - 014a08f (ECO, sign-off tree), 1c32993 (flow to the routed database)
     - sign-off: SIGNOFF PASS
     - +0.0084 (sign-off, SS)
     - 0
     - +0.0021 (sign-off, FF)
     - 
     - 0 (sign-off routing, drc, lvs)
     - 48,493
     - ECO 34 min (route of 140 nets 23 min, 43.8 GB), sign-off 38.4 min on 13 cores with the own checks beside it
     - make signoff from a clean checkout
   * - make signoff from a clean checkout, released flow (base, eco)
     - afe7893 (design and flow of 014a08f)
     - sign-off: SIGNOFF PASS
     - +0.0084 (sign-off, SS)
     - 0
     - +0.0021 (sign-off, FF)
     - 
     - 0 (sign-off routing, drc, lvs)
     - 48,493
     - 2 h 44 min in all, largest process 44.9 GB (14 threads; sign-off 13 cores); synthesis 2.1 min 1.2 GB, floorplan 1.5 min 1.4 GB, placement 9.0 min 2.9 GB, tree 4.6 min 3.3 GB, hold 3.4 min, global route 9.6 min 4.3 GB, detailed route 50.5 min 44.7 GB, fill and GDS 3.5 min 4.2 GB, ECO 35.4 min (route 24.1 min, 43.8 GB), sign-off 43.9 min
     - make signoff from a clean checkout
   * - own clock distribution, tries 1 to 8 on the released placement
     - 1a33e40 to 06e093b (working tree); try 6 is 06e093b
     - clock tree without repair, clock report at SS (and FF for try 6)
     - 
     - 
     - 
     - 
     - 
     - 
     - 4 to 5 min each, 3 GB (4 threads, up to three side by side)
     - Own clock distribution: attempt 4 at clk_core insertion
   * - make signoff from a clean checkout, own clock distribution (base, eco)
     - 9efbe5b
     - routed block (base); the ECO's route stopped (DRT-1231)
     - 
     - 
     - 
     - 0
     - 
     - 
     - 1 h 48 min to the stop, largest process 44.7 GB (14 threads); synthesis 1.8 min, placement 8.6 min 2.9 GB, tree 5.4 min 3.2 GB, hold 3.4 min, global route 11.5 min 4.3 GB, detailed route 57.3 min 44.7 GB, fill and GDS 3.0 min, ECO phases 12 min, ECO route stopped after 4 min
     - make signoff from a clean checkout
   * - wide clock wires and hold estimate, trials s1 to s4 on run 4's placement
     - 9efbe5b placement, working tree before fd4d08d; s3 is fd4d08d
     - clock tree with repair and both hold sessions, floorplan check, clock report at SS and FF
     - -0.0628 to +0.0010 before hold repair (placement estimates)
     - 
     - 
     - 
     - 
     - 
     - 14 min each, 7 threads, two side by side
     - Wide clock wires, SRAM branches and the hold estimate
   * - make signoff from a clean checkout, wide clock rule with 96 nm spacing
     - fd4d08d
     - global route stopped (GRT-0228)
     - 
     - 
     - 
     - 
     - 
     - 
     - 40 min to the stop (14 threads)
     - make signoff from a clean checkout
   * - global route alone on run 5's tree database, five rules
     - fd4d08d databases
     - global route
     - 
     - 
     - 
     - 0 at the end in every finished session
     - 
     - 
     - 1 to 4 min each, 3 threads (12 min with pin access, 6 threads)
     - Wide clock wires, SRAM branches and the hold estimate
   * - make signoff from a clean checkout, 160 nm clock wires (base, eco)
     - 9b9cd7d
     - sign-off: SIGNOFF FAIL, 24 passed; failed routing, lvs, slack
     - +0.0132 (sign-off, SS)
     - 0
     - -0.0026 (sign-off, FF, one endpoint)
     - 0
     - 4 M6 shorts (sign-off routing, lvs); drc clean
     - 48,149
     - 3 h 10 min in all, largest process 44.6 GB (14 threads; sign-off 13 cores); synthesis 1.8 min, floorplan 1.5 min, placement 11.0 min 2.9 GB, tree 4.2 min 3.2 GB, hold 2.7 min, global route 9.8 min 4.2 GB, detailed route 55.5 min 44.5 GB, fill and GDS 3.0 min, ECO 55 min (route 12 + 29.5 min, about 43.9 GB), sign-off and own checks 47 min
     - make signoff from a clean checkout
   * - make signoff from a clean checkout, wide nets routed anew in the ECO (base, eco)
     - 5feb1d2
     - sign-off: SIGNOFF FAIL, 25 passed; failed slack, clocks
     - -0.0143 (sign-off, SS, 7 endpoints)
     - -0.0620 (sign-off, SS)
     - -0.0093 (sign-off, FF, 107 endpoints)
     - 0
     - 0 (sign-off drc, routing and lvs pass)
     - 48,170
     - 3 h 05 min in all, largest process 44.9 GB (14 threads; sign-off 13 cores); detailed route 53.6 min 44.5 GB, ECO route 11.0 + 31.5 min 43.8 GB, sign-off and own checks 43 min
     - make signoff from a clean checkout
   * - make signoff from a clean checkout, release 1.1 RTL on the tree builder's tree (base, eco)
     - d72e2d9
     - sign-off: SIGNOFF FAIL, 26 passed; failed slack
     - -0.0030 (sign-off, SS, one endpoint)
     - -0.0030 (sign-off, SS)
     - +0.0050 (sign-off, FF)
     - 0
     - 0 (sign-off drc, routing and lvs pass)
     - 48,975
     - 2 h 48 min in all, largest process 45.3 GB (14 threads; sign-off 13 cores); global route 9.4 min 4.4 GB, detailed route 53.0 min 45.3 GB, ECO 29 min (route 16 min), sign-off and own checks 51 min
     - make signoff from a clean checkout
   * - the same routed block, ECO and sign-off again (eco)
     - 74e83ea
     - sign-off: SIGNOFF PASS, 27 passed (release 1.1)
     - +0.0059 (sign-off, SS)
     - 0
     - +0.0050 (sign-off, FF)
     - 0
     - 0 (sign-off drc, routing and lvs pass)
     - 48,975
     - 1 h 28 min, largest process 45.3 GB; ECO route 44.6 GB, sign-off and own checks 51 min
     - make signoff from a clean checkout
