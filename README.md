# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Routing of the final block, M3 to M7: the logic and the symbol buffers (under the M6 routes, purple) in the western 430 um, the user and estimate tables with the estimator column between them, and in the east only the power grid's straps over decap and filler](doc/images/usrx_routed.png)

The picture shows M3 to M7 of the final block (the timing ECO's database of
the clean build of commit afe7893, variant eco), 691 x 174 um, drawn from its GDS by
`scripts/layout_render.py`; `doc/images/usrx_placed.png` shows the cells of
an earlier placement (variant s2) by unit. The block is flat, a single
hardened level, so flat timing across a hierarchy does not apply. The RTL is
frozen (run record "RTL freeze"), with the core at 689.04 x 172.26 um.

## Targets and results

**Version 1.0.** This release is the design and flow of commit afe7893
(design, constraints and flow unchanged since commit 014a08f; a checkout
of commit afe7893 builds it, while later commits change the clock tree
flow, below). The design is not signed off in full: the
sign-off command gives `SIGNOFF PASS usrx: 27 passed` on the final database,
but three of the project's own targets stay open, each listed below and in
`signoff/pending` with its best figure and cause.

**After 1.0.** Main carries a clk_core distribution of our own in place of
the tool's tree builder (commit 06e093b; specification, section Clock
tree), on 160 nm wide M6 and M7 wires (commit 9b9cd7d). No clean `make
signoff` of main passes yet (run record "make signoff from a clean
checkout", runs 6 and 7):

- Commit 9b9cd7d (run 6, 3 h 10 min): every own check passes, clk_core
  at 326.2 ps at most and 296.9 ps mean at SS with 72.6 ps of skew, but
  sign-off fails on four M6 shorts beside a wide clock wire and 2.6 ps of
  hold at FF. The shorts came from the ECO's route, since the router reads
  a kept wire at its layer's default width.
- Commit 5feb1d2 (run 7, 3 h 05 min) routes the wide nets again in the
  ECO: routing, LVS and DRC pass, but the rerouted clock nets lost part of
  their wide wire, clk_core reads 350.8 ps at most with 93.5 ps of skew
  at SS, and setup (-14.3 ps), hold at FF (-9.3 ps) and port register skew
  (50.6 ps) fail.
- Main after 5feb1d2 keeps the main route's guides for those nets. Tried
  on run 7's repaired database only (trial eco_t1), clocks and setup pass
  and the clock report reads 331.1 ps at most, but hold at FF misses by
  8.5 ps on 108 symbol buffer write pins, whose SRAM clocks came out up to
  16 ps late. The next change keeps the wide wires through the ECO.

There is therefore no version 1.1, and the figures below stay those of
version 1.0, which commit afe7893 builds.

The figures come from one run of `make signoff` on a fresh clone of commit
afe7893 with an empty build folder (run record "make signoff from a clean
checkout", run 3): synthesis to GDS (variant base), the timing ECO on the
routed database (variant eco), the whole sign-off run and the own checks. It
ran end to end in 2 h 44 min with 14 threads (sign-off on 13 cores), largest
process 44.9 GB, and ended in `SIGNOFF PASS usrx: 27 passed`;
`runs/signoff.csv` holds that run's figures and the table below quotes it.
The RTL is unchanged since 4329eaa and the bench since b704f73.

Closed by the sign-off command on the final database: design, bench, size,
structure, coverage, mutants, equivalence, rtl, gatesim, crossings,
placement, grid, macros, power, IR drop, routing, DRC, LVS, the constraint
checks, corners, parasitics, setup and hold in both modes at SS, TT and FF,
slew and capacitance, clock pin slew and port register skew (the lock
comparison, which the clone outside the working folder could not make,
passed in the working checkout with `signoff run --only lock`). Equivalence,
rtl, crossings, routing, DRC, LVS, setup and hold, power and IR drop pass
with a note of the run that limits what they prove. The section "Sign-off
notes" below gives each note, and the list after the open items says what
stays unproven.

Closed by the project's own checks in the same run: skew in every domain,
the divided clocks' insertion, the root-to-divided mismatch at SS and FF
(clock report), local density, SLVT share, clock reach, pins and chains
(floorplan check), the scan flush of all 24 chains and the read-back of the
hand-off views, and on the RTL the four-state reset and divider phase
checks.

Open, each in `signoff/pending`, after three or more recorded attempts
(the miss on main after two runs and a trial):

- clk_core insertion delay at SS: 390.0 ps mean and 423.7 ps at most
  against 350 ps (285.9 ps at FF). The tree builder's branch levels cost
  55 to 80 ps each at SS over the 495 um reach from the clock pin; three
  attempts at the clock tree step gained no more than 25 ps on the maximum.
  The top must balance against the figures in the integration notes. A
  fourth attempt, the distribution of our own on main, reads 326.2 ps at
  most on the final database of commit 9b9cd7d (run 6), which does not
  yet pass sign-off (run records "Own clock distribution: attempt 4 at
  clk_core insertion" and "Wide clock wires, SRAM branches and the hold
  estimate").
- On main, not in release 1.0: the timing ECO routes the wide clock nets
  again, which moves the clocks that it repaired against (hold at FF -8.5
  ps on the trial with the main route's guides; listed as
  eco_clock_reroute, run record "make signoff from a clean checkout",
  run 7 and trial eco_t1).
- Utilization: 41.1% of the core against 52%. The upright estimate table
  (166.6 um) sets the core height, and nothing is added to the logic to
  reach the target.
- Detailed route memory: 44.7 GB in the detailed route and 43.8 GB in the
  ECO's route, against 40 GB. The router's memory rises within each batch
  of its workers, whatever the thread count, and it has no option for the
  batch size; routing the ECO's nets with the rest held as special wiring
  stayed at 16.9 GB but did not come clean.

Unproven after make signoff on the clean clone of afe7893, although its
checks pass:

- Against the RTL, 11 of the final netlist's 96,163 compare points (ten
  registers of the equalizer's multiplier stages and one of the pilot
  estimator) are not proved. They rest on 64 random runs of 20,000 cycles,
  which found no difference, and on the bench passing on the final netlist.
- Neither the equivalence nor the rtl comparison covers scan shift mode,
  because both hold scan_en and test_mode at 0 and leave out the 24 scan
  outputs. In shift mode the netlist is simulated only by the scan flush of
  all 24 chains.
- DRC ran on 252 of the die's 1,260 windows, so the other 1,008 were not
  checked in this run. `signoff run --seed` draws other windows.
- LVS extracted no device, so no transistor is compared. The SRAMs have no
  layout, and neither DRC nor LVS looks inside them.
- Six clock nets routed with a non-default rule were checked against the
  LEF's spacing only, not against the wider spacing of their own rule.
- Timing through the SRAMs, their power and so the IR drop are estimates,
  because the SRAMs have typical-only timing views and estimated power.
  Glitch power is not counted.

`make signoff` exits with an error on the clock report's listed miss.

| Target | Specification | Final database (make signoff on a clean clone of afe7893) |
|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 on the bench (16 of 16 runs on the RTL); gatesim 24 of 24 on the synthesized and the final netlist (sign-off) |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +8.4 ps (func, SS); +270.8 ps at TT, +347.2 ps at FF; shift mode +4.077 ns (sign-off slack). Paths through the SRAMs are estimates |
| Hold at SS, TT and FF | slack >= 0 | +10.2 ps at SS, +6.4 ps at TT, +2.1 ps at FF, the same in shift mode (sign-off slack). Paths through the SRAMs are estimates |
| Slew and capacitance | Liberty's 320 ps and 23.04 fF | worst 314 ps at SS, 262 ps at TT, 266 ps at FF; worst 14.3 fF (sign-off electrical) |
| Clock pin slew | 60 ps at TT | 47.4 ps on 31,116 register clock pins (sign-off clocks) |
| Port register skew | 50 ps | 36.5 ps on 91 clk_core port registers at SS (sign-off clocks) |
| Cells | planned at about 50,000, and at about 120,000 (114,000 without buffers and ties) since the mapping that meets 1 GHz (specification, section "Sizes and rates"). The size check allows 1.5 times the locked 100,000 cells, so at most 150,000 without buffers and ties | 114,224 without buffers and ties against at most 150,000 (sign-off size, passed), 119,762 in all; 129,151 standard cells on the routed database, fill and taps aside (floorplan check) |
| SLVT share | at most 32% | 6.0% of cells (floorplan check) |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze |
| Starting utilization | 52% | 41.1% (miss: the upright estimate table sets the height; floorplan check) |
| Local density | 70% in any 20 x 20 um window | worst 68.6%, no window over (floorplan check) |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 390.0 mean, 423.7 max at SS (miss), 285.9 max at FF; divided 401.5 and 397.9 max at SS (clock report, extracted) |
| Skew | 80 ps in each domain | clk_core 73.8 at SS, 61.5 at FF; clk_half 44.4, clk_qtr 30.9, pclk 15.9 at SS (clock report) |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 41.3 and 34.0 ps at SS, 32.9 and 28.6 ps at FF (clock report) |
| SRAM clock advance | SRAMs ahead of their write registers (review row R2) | SRAM arrivals 298.0 to 354.8 ps at SS against a register mean of 390.0 ps (clock report) |
| Scan | chains of about 1,500 flops at most | 23 chains of 1,348 or 1,349 flops and one of 92, chain 0 the pclk flops; flush of every chain passes (scan flush) |
| Power | reported on the workload | 83.1 mW at TT, 53.2 mW of it the SRAMs, estimates: 25.7 mW from their Liberty views and 27.5 mW of added per-macro figures (sign-off power) |
| Static IR drop | 2.5% per rail | 1.22% (8.5 mV), fed at the M9 pins (sign-off ir), an estimate because it rests on the SRAMs' estimated power; the flow's own analysis matches it pin by pin with the same inputs (run record "IR drop: the flow's analysis against sign-off's") |
| Routing | signals M1 to M7, power M8 and M9; detailed route under 40 GB | no router violation, DRC clean on the 252 windows checked, LVS clean without device extraction (sign-off, see "Sign-off notes"); detailed route 50.5 min on 14 threads, peak 44.7 GB (miss) |
| Coverage | 90% of lines and branches | 98.7% and 98.4% (sign-off coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 (sign-off mutants) |
| Hand-off views | read back against the block | pins, LEF and SDC checks pass; three timing models within 0.001 ps of the block's STA on 1,134 arcs each (make views) |

### Sign-off notes

A check can pass with a note that says what it left out or estimated. These
are the notes of the run above that bear on what the checks prove.

| Check | Note of the sign-off run (make signoff on a clean clone of afe7893) |
|---|---|
| Equivalence | Every compare point of the final netlist is proved equal to the synthesized netlist (294 outputs, the next states of 31,118 registers, 2,328 macro inputs). The comparison holds scan_en and test_mode at 0, and the 24 scan outputs are not compared. |
| RTL | 11 of 96,163 compare points are not proved, and they rest on 64 random runs of 20,000 cycles, which found no difference. The comparison holds scan_en and test_mode at 0 here too. |
| Crossings | The 85 crossings are checked for their structure only. Gray coding, pulse widths and the stability of the data are left to the bench, and shift mode was not searched. |
| Routing | The router's checker found no violation. The six nets with a non-default rule from the clock tree step (four near the root of clk_core, two at the root of pclk) were held to the LEF's spacing, not to that rule's. |
| DRC | The flow's KLayout deck ran on 252 of the die's 1,260 windows, and `signoff run --seed` draws others. It found no marker outside the 15 rules that stock ASAP7 blocks also break, where 129,719 markers are not judged. The SRAMs have no layout and are taken as their LEF pins. |
| LVS | ASAP7 has no LVS deck. The check held every cell of the GDS to its library's layout and traced the metal and vias to every pin (no open among 131,700 nets, no short, all 450 ports labelled), but no device was extracted. The SRAMs are black boxes, taken as their LEF pins. |
| Setup and hold | Paths that touch an SRAM are estimates, because the SRAMs' timing views are typical only. Sign-off derates the SRAMs' cell delays by 10%, early and late. |
| Power and IR drop | The SRAMs' power is only what their Liberty views and the specification's per-macro figures state, so the power and the IR drop are estimates. The activity comes from a simulation without cell delays, so glitch power is left out. |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. One runs `signoff run signoff/usrx.toml
--only lock,design,bench,coverage,mutants -j 6`, then the four-state reset
and divider phase checks. The other runs the flow to the first global
placement on 8 threads, whose scan chains are stitched, then `signoff run
--early` on that database beside the rest of placement and the floorplan
check (utilization, SLVT share, local density, clock reach, macros, pins,
chains) on the placed database. A run on a clean clone of commit 86cc8c8,
with an empty HOME, took 12 minutes on an otherwise idle machine of the
kind that ran the run record "make signoff from a clean checkout"; on the
slower machine of the earlier records, a clean clone of commit d4371ec took
27 minutes while an 8-core sign-off check shared it. `make signoff` builds everything from synthesis to GDS
on 14 threads (`make finish`: placement, the clock tree, hold repair in one
session per corner, global route with its repair at SS, detailed route on
jemalloc, fill and GDS), runs the timing ECO on the routed database (`make
eco`: repeaters on long SRAM clock branches; threshold-voltage swaps for
hold at FF and for setup and hold at SS, which keep each cell's footprint
and pins and so need no routing; setup and hold repair at SS and hold
repair at FF for what the swaps leave, each in a session of one corner;
routing of the changed nets with the router in single steps, skipped when
nothing changed; and the ECO's own final report, without the drop
analysis, and GDS), then the whole `signoff run signoff/usrx.toml -D
variant=eco -j 13 --record` and, side by side with it at a lower priority,
the project's own checks on the ECO's database: four-state reset, divider phase, scan flush, the floorplan check,
the clock report at SS and FF, and the hand-off views (`make views`: GDS,
LEF, a timing model per corner at SS, TT and FF, netlist, SPEF and a
stand-alone SDC per mode in `build/views`, read back by `make check-views`).
It fails when any of them fails: from a clean checkout of commit afe7893
it failed on the clock report's one listed miss (clk_core insertion at
SS), from commit 9b9cd7d on sign-off's routing, LVS and hold at FF
with every own check passing (3 h 10 min), and from commit 5feb1d2 on
sign-off's slack and clocks and the clock report (3 h 05 min); the afe7893 run took 2 h 44 min (run record "make signoff from a clean checkout"). Other targets: `make cases` (regenerates
`tests/cases/` from the model; the generated files are committed), `make
synth`, `make place`, `make cts` and `make cts-hold`, `make global-route`,
`make early`, `make check-floorplan`, `make four-state-reset`, `make
divider-phase`, `make scan-flush`, `make clock-report` (on any database,
`CLOCK_DB=`), `make ir-compare` (the flow's drop analysis against the last
sign-off run's, pin by pin), `make eco-route-held` (a trial that routes the
ECO's changed nets with every other net held as special wiring, checks the
result and routes the nets it names again; it does not converge, see the
run records "ECO route with the unchanged nets held" and "ECO route: the
held route's blind spot, and a whole-block route in steps"),
`make cts-variant`, `make route-trial` and `make worst-paths` (the worst
setup and hold paths of a sign-off run's reports, `SIGNOFF_DIR=`). `VARIANT=` runs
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
