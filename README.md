# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Routing of the clean build's routed block before the timing ECO, M3 to M7: the logic and the symbol buffers (under the M6 routes, purple) in the western 430 um, the user and estimate tables with the estimator column between them, and in the east only the power grid's straps over decap and filler](doc/images/usrx_routed.png)

The picture shows M3 to M7 of the clean build's routed block (variant base, commit 5218382) before the timing ECO, 691 x 174 um, drawn from its
GDS by `scripts/layout_render.py`; `doc/images/usrx_placed.png` shows the
cells of variant s2 by unit. The block is flat, a single hardened level, so
flat timing across a hierarchy does not apply. The RTL is frozen (run record
"RTL freeze"), with the core at 689.04 x 172.26 um.

## Targets and results

The design is not signed off. The figures come from a clean build of
commit 5218382 on 14 threads (variant base: synthesis to GDS in 3 h 25 min,
detailed route on jemalloc as the Makefile of fee9986 runs it, no violation
left after seven iterations, 43.6 GB at the peak) and from the timing ECO on
its routed block (variant eco, tree of commit 838565f), run record "Clean
build with repeated SRAM clock branches". The RTL is unchanged since
4329eaa; the bench changed in b704f73. Of the sign-off checks only gatesim has read this build. The ECO routed its changed nets with no violation left and wrote its final report and GDS (18 min), but no sign-off run has judged its database yet. The open items
stand in `signoff/pending`.

The routed block of variant s2 (flow of commit ccf0b68, the last one that a
whole sign-off run read) passed design, bench, size, structure, coverage,
mutants, equivalence, gatesim, rtl, crossings, placement, grid, macros,
power, IR drop, DRC, LVS, the constraint checks, corners, parasitics, clock
pin slew and port register skew, and missed setup by 23.6 ps, hold by
30.3 ps at FF and Liberty slew on 7 pins; its column stays beside the new
figures. Closed on the ECO's database by the project's own checks: skew in
every domain, the divided clocks' insertion, the root-to-divided mismatch at
SS and FF (clock report on its final database), and on its routed database the floorplan check (local density, SLVT share, reach, pins, chains) and the scan flush of all 24 chains. Open: setup and hold after the ECO (not yet measured with the ECO's routed parasitics; the routed block missed them before the ECO by 7.2 ps at SS and 9.6 ps at FF), the whole sign-off run on this build, clk_core insertion at SS (389.9 ps mean and 423.1 ps at most, against 350), detailed route memory (43.6 GB against 40), the time of make signoff (about 6 h 25 min by its stages, against 6 h) and the utilization.

| Target | Specification | Clean build and ECO (5218382, 838565f) | Packed floorplan, routed (s2, ccf0b68) |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | bench 16 of 16 on the RTL (b704f73); gatesim on this build's netlists 24 of 24 (sign-off gatesim on the synthesized netlist and the routed one before the ECO, 6,108 s) | bench 16 of 16; gatesim 24 of 24 on the routed netlist |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | before the ECO -7.2 ps on 5 endpoints (ECO session, extracted); after its SS phase +8.9 ps with the changed nets estimated; not yet judged by sign-off | -23.6 ps on a clock gate enable, from the sign-off run's reports |
| Hold at SS, TT and FF | slack >= 0 | before the ECO -3.4 ps at SS (3 endpoints) and -9.6 ps at FF (301); after it +4.4 ps at SS and +2.1 ps at FF with the changed nets estimated; not yet judged by sign-off | +1.8 ps at SS, -11.5 ps at TT, -30.3 ps at FF |
| Slew | sign-off: Liberty's 320 ps, and 60 ps on clock pins | the ECO buffered the 3 nets over the flow's limits less 20%; not yet judged by sign-off | 7 pins over 320 ps at SS, 1 at FF; clock pins pass |
| Cells | 100,000 planned ceiling | 119,772 synthesized; 129,438 standard cells on the ECO's routed database, fill and taps aside (floorplan check) | 119,772 synthesized; 129,417 on the routed block |
| SLVT share | at most 32% | 6.0% of cells (floorplan check, ECO's routed database) | 6.0% (floorplan check) |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze | same |
| Starting utilization | 52% | 41.2% (miss: the upright estimate table sets the height) | 41.2% |
| Local density | 70% in any 20 x 20 um window (specification) | worst 68.6%, no window over (floorplan check) | worst 68.1% |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 389.9 mean, 423.1 max at SS (miss), 285.8 max at FF; divided 402.3 and 398.8 max at SS (clock report on the ECO's final database, extracted) | clk_core 391.7 mean, 422.2 max at SS |
| Skew | 80 ps in each domain | clk_core 73.9 at SS, 62.0 at FF; clk_half 44.4, clk_qtr 30.9, pclk 15.9 at SS (same report) | clk_core 73.0 at SS |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 41.3 and 34.0 ps at SS, 32.9 and 28.6 ps at FF (same report) | 42.4 and 34.8 ps at SS |
| SRAM clock advance | SRAMs ahead of their write registers (review row R2) | SRAM arrivals 296.5 to 354.7 ps at SS against a register mean of 389.9 ps (same report) | symbol buffers 6 and 7 at 371 and 391 ps |
| Port register skew | 50 ps (sign-off) | not yet judged by sign-off | passes (sign-off clocks) |
| Scan | chains of about 1,500 flops at most | 23 chains of 1,348 or 1,349 flops and one of 92, chain 0 the pclk flops; flush of every chain passes on the ECO's routed database (scan flush) | flush of all 24 chains passes |
| Static IR drop | 2.5% per rail | not yet judged on this build (sign-off ir) | passes (sign-off ir) |
| Routing | signals M1 to M7, power M8 and M9; detailed route under 40 GB | no violation after seven iterations, 2 h 18 min on 14 threads, peak 43.6 GB (miss); the ECO's route of the nets that its repairs changed ended with no violation and no antenna fault in four iterations (53 min, 43.6 GB) | clean after eight iterations, 45.7 GB; sign-off drc and lvs pass |
| Coverage | 90% of lines and branches | 98.7% and 98.4% (sign-off coverage, b704f73) | same |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20, no survivor (sign-off mutants, b704f73; run record "Mutant check") | 30 of 30 and 19 of 20 |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. One runs `signoff run signoff/usrx.toml
--only lock,design,bench,coverage,mutants -j 6`, then the four-state reset
and divider phase checks. The other runs the flow through global placement
on 8 threads, then `signoff run --early` on the placed database and the
floorplan check (utilization, SLVT share, local density, clock reach,
macros, pins, chains) side by side. A run on a clean clone of commit
bc202e6 took 31 minutes, most of it in the flow lane's synthesis (4 min)
and global placement (13 min), with the logic lane done in about 10; the
early check, which ran before the floorplan check then, took 282 s of it.
The statement of work asks for the flow through global placement in CI, so
the placement stays. `make signoff` builds everything from synthesis to GDS
on 14 threads (`make finish`: placement, the clock tree, hold repair in one
session per corner, global route with its repair at SS, detailed route on
jemalloc, fill and GDS), runs the timing ECO on the routed database (`make
eco`: repeaters on long SRAM clock branches, setup and hold repair at SS,
hold repair at FF, each in a session of one corner, then routing of the
changed nets and the ECO's own final report and GDS), then the whole
`signoff run signoff/usrx.toml -D variant=eco -j 10` and, side by side with
it, the project's own checks on the ECO's database: four-state reset,
divider phase, scan flush, the floorplan check, the clock report at SS and
FF, and the hand-off views (`make views`: GDS, LEF, a timing model per
corner at SS, TT and FF, netlist, SPEF and a stand-alone SDC per mode in
`build/views`, read back by `make check-views`). It fails when any of them
fails. It has not yet run end to end from a clean checkout. Other targets: `make cases` (regenerates
`tests/cases/` from the model; the generated files are committed), `make
synth`, `make place`, `make cts` and `make cts-hold`, `make global-route`,
`make early`, `make check-floorplan`, `make four-state-reset`, `make
divider-phase`, `make scan-flush`, `make clock-report` (on any database,
`CLOCK_DB=`), `make cts-variant` and `make route-trial`. `VARIANT=` runs
the flow's targets in a variant folder of the build. The trunk segment
measurement behind the clock budget is `scripts/trunk_segment.tcl`, and
`scripts/layout_render.py` draws a GDS's routing for the picture.

Tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang,
Verilator 5, Icarus Verilog 13 or later, KLayout, Python 3 and, for
detailed route, Debian's libjemalloc2. The flow's
build folder is `build/flow`, the bench's `build/bench`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog, one module per file |
| `tb/` | testbench; `tb/macros/` holds the SRAM simulation models |
| `model/` | reference model and the case generator |
| `tests/cases/` | generated test cases |
| `sdc/` | constraints, a shared part and one file per mode |
| `flow/` | ORFS configuration and the project's hook scripts |
| `scripts/` | own checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `runs/` | run table and run records |
