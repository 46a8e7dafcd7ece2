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
the clean build of release 1.1, variant eco), 691 x 174 um, drawn from its GDS by
`scripts/layout_render.py`; `doc/images/usrx_placed.png` shows the cells of
an earlier placement (variant s2) by unit. The block is flat, a single
hardened level, so flat timing across a hierarchy does not apply. The
outline was fixed at RTL freeze (run record "RTL freeze"), with the core at
689.04 x 172.26 um.

## Targets and results

**Version 1.1.** This release is the design and flow of commit 74e83ea.
Against release 1.0 (commit afe7893) it mends four defects of the RTL,
each with a test that fails on the RTL of 1.0 (run record "RTL mends of
release 1.1", design review rows D1 to D4): reset entry now keeps every
divided period at its nominal length, the reorder keeps eight lookups in
flight so that the LLR bus drains a backlog at one beat per clk_qtr cycle
at the full input rate, CHANNEL_STATUS reads the writer position after a
symbol's last word, and a loss is counted only once its error beat is
certain. The flow is release 1.0's, with the tool's tree builder for the
clock tree, and three changes: the repairs after global route legalize with
the project's placement reach, the timing ECO reads its port budgets on the
extracted clock arrivals, and it repairs hold at FF to 5 ps. The design is not signed off in full: the sign-off command gives `SIGNOFF PASS usrx: 27 passed` on the final database, but three of the project's own targets stay open, each listed below and in `signoff/pending` with its best figure and cause.

The figures come from run 8 of the run record "make signoff from a clean
checkout": `make signoff` on a fresh clone of commit d72e2d9 with an empty
build folder, synthesis to GDS and the timing ECO, in 2 h 48 min with 14
threads (sign-off on 13 cores), largest process 45.3 GB. Its sign-off run
failed on one input path at SS (-3.0 ps), which the ECO had judged against
a port budget reference read before its extraction. The ECO and the whole
sign-off run were then run again on the same routed database at commit
74e83ea, whose only change to the build is that fix (make eco, then the
sign-off run and the own checks, 1 h 28 min, largest process 45.3 GB, the ECO's route 44.6 GB), and ended in
`SIGNOFF PASS usrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`; `runs/signoff.csv` holds that run's figures and the table
below quotes it. Later commits change documents only.

The clk_core distribution of our own, the fourth attempt at clk_core
insertion (326.2 ps at most on the final database of commit 9b9cd7d), is
not in this release, since no clean `make signoff` of it has passed: its
ECO's route either laid new wires beside the kept 160 nm clock wires,
which the router reads at default width, or, routing them again, moved the
clocks that the ECO had repaired against (runs 6 and 7 of the record).
`flow/patches/own_distribution.patch`, applied with `git apply` to commit
74e83ea, gives that flow as it ran at commit bd79863.

Closed by the sign-off command on the final database: design, bench, size, structure, coverage, mutants, equivalence, rtl, gatesim, crossings, placement, grid, macros, power, IR drop, routing, DRC, LVS, the constraint checks, corners, parasitics, setup and hold in both modes at SS, TT and FF, slew and capacitance, clock pin slew and port register skew.
Equivalence, rtl, crossings, routing, DRC, LVS, setup and hold, power and
IR drop pass with a note of the run that limits what they prove. The
section "Sign-off notes" below gives each note, and the list after the open
items says what stays unproven. The lock comparison, which the clone
outside the working folder could not make, passed in the working checkout
with `signoff run --only lock`.

Closed by the project's own checks in the same run: skew in every domain,
the divided clocks' insertion, the root-to-divided mismatch at SS and FF
(clock report), local density, SLVT share, clock reach, pins and chains
(floorplan check), the scan flush of all 24 chains and the read-back of the
hand-off views, and on the RTL the four-state reset and divider phase
checks.

Open, each in `signoff/pending`, after three or more recorded attempts:

- clk_core insertion delay at SS: 390.3 ps mean and 420.9 ps at most
  against 350 ps (277.3 ps at FF). The tree builder's branch levels cost
  55 to 80 ps each at SS over the 495 um reach from the clock pin; three
  attempts at the clock tree step gained no more than 25 ps on the maximum,
  and the fourth, the distribution of our own above, has no passing
  sign-off. The top must balance against the figures in the integration
  notes.
- Utilization: 41.6% of the core against 52%. The upright estimate table
  (166.6 um) sets the core height, and nothing is added to the logic to
  reach the target.
- Detailed route memory: 45.3 GB in the detailed route and 44.6 GB in the
  ECO's route, against 40 GB. The router's memory rises within each batch
  of its workers, whatever the thread count, and it has no option for the
  batch size; routing the ECO's nets with the rest held as special wiring
  stayed at 16.9 GB but did not come clean.

Unproven after this run, although its checks pass:

- Against the RTL, 11 of the final netlist's 97,240 compare points (ten
  registers of the equalizer's multiplier stages and one more) are not
  proved. They rest on 64 random runs of 20,000 cycles, which found no
  difference, and on the bench passing on the final netlist.
- Neither the equivalence nor the rtl comparison covers scan shift mode,
  because both hold scan_en and test_mode at 0 and leave out the 24 scan
  outputs. In shift mode the netlist is simulated only by the scan flush of
  all 24 chains.
- The three cases added with the RTL mends (channel_status, llr_drain,
  rearm_loss) run on the RTL only, as a second bench that coverage and
  mutants run, since the bench takes twelve runs and gatesim runs the first
  bench alone.
- DRC ran on 252 of the die's 1,260 windows, so the other 1,008 were not
  checked in this run. `signoff run --seed` draws other windows.
- LVS extracted no device, so no transistor is compared. The SRAMs have no
  layout, and neither DRC nor LVS looks inside them.
- The clock nets routed with the tree builder's non-default rule were
  checked against the LEF's spacing only, not against the wider spacing of
  their own rule.
- Timing through the SRAMs, their power and so the IR drop are estimates,
  because the SRAMs have typical-only timing views and estimated power.
  Glitch power is not counted.

`make signoff` exits with an error on the clock report's listed miss.

| Target | Specification | Final database of release 1.1 (run 8 of the record "make signoff from a clean checkout", ECO and sign-off at commit 74e83ea) |
|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 on the bench (16 of 16 items on the RTL); gatesim 24 of 24 on the synthesized and the final netlist (sign-off) |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +5.9 ps (func, SS); +198.3 ps at TT, +290.3 ps at FF; shift mode +4.299 ns (sign-off slack). Paths through the SRAMs are estimates |
| Hold at SS, TT and FF | slack >= 0 | +13.2 ps at SS, +7.9 ps at TT, +5.0 ps at FF, the same in shift mode (sign-off slack). Paths through the SRAMs are estimates |
| Slew and capacitance | Liberty's 320 ps and 23.04 fF | worst 306.6 ps at SS, 295.5 ps at TT, 303.1 ps at FF; worst 14.1 fF (sign-off electrical) |
| Clock pin slew | 60 ps at TT | 45.5 ps on 31,475 register clock pins (sign-off clocks) |
| Port register skew | 50 ps | 41.8 ps on 90 clk_core port registers at SS (sign-off clocks) |
| Cells | planned at about 50,000, and at about 120,000 (114,000 without buffers and ties) since the mapping that meets 1 GHz (specification, section "Sizes and rates"). The size check allows 1.5 times the locked 100,000 cells, so at most 150,000 without buffers and ties | 115,649 without buffers and ties against at most 150,000 (sign-off size, passed), 121,368 in all; 132,421 standard cells on the routed database, fill and taps aside (floorplan check) |
| SLVT share | at most 32% | 6.4% of cells (floorplan check) |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze |
| Starting utilization | 52% | 41.6% (miss: the upright estimate table sets the height; floorplan check) |
| Local density | 70% in any 20 x 20 um window | worst 68.3%, no window over (floorplan check) |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 390.3 mean, 420.9 max at SS (miss), 277.3 max at FF; divided 404.1 and 400.7 max at SS (clock report, extracted) |
| Skew | 80 ps in each domain | clk_core 72.5 at SS, 53.8 at FF; clk_half 36.4, clk_qtr 36.3, pclk 9.9 at SS (clock report) |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 42.3 and 31.3 ps at SS, 33.5 and 27.5 ps at FF (clock report) |
| SRAM clock advance | SRAMs ahead of their write registers (review row R2) | SRAM arrivals 281.3 to 352.6 ps at SS against a register mean of 390.3 ps (clock report) |
| Scan | chains of about 1,500 flops at most | 23 chains of 1,364 or 1,365 flops and one of 92, chain 0 the pclk flops; flush of every chain passes (scan flush) |
| Power | reported on the workload | 84.5 mW at TT, 53.1 mW of it the SRAMs, estimates (sign-off power) |
| Static IR drop | 2.5% per rail | 1.39% (9.7 mV) on VSS, 1.23% (8.6 mV) on VDD, fed at the M9 pins (sign-off ir), an estimate because it rests on the SRAMs' estimated power |
| Routing | signals M1 to M7, power M8 and M9; detailed route under 40 GB | no router violation, DRC clean on the 252 windows checked, LVS clean without device extraction (sign-off, see "Sign-off notes"); detailed route 53.0 min on 14 threads, peak 45.3 GB (miss) |
| Coverage | 90% of lines and branches | 98.7% and 98.4% (sign-off coverage) |
| Mutants | 85% of 30, 70% of 20 in control | 100% of both draws (sign-off mutants) |
| Hand-off views | read back against the block | pins, LEF and SDC checks pass; three timing models within 0.001 ps of the block's STA on 1,134 arcs each (make views) |

### Sign-off notes

A check can pass with a note that says what it left out or estimated. These
are the notes of the run above that bear on what the checks prove.

| Check | Note of the sign-off run (release 1.1, ECO and sign-off at commit 74e83ea) |
|---|---|
| Equivalence | Every compare point of the final netlist is proved equal to the synthesized netlist (294 outputs, the next states of 31,477 registers, 2,328 macro inputs). The comparison holds scan_en and test_mode at 0, and the 24 scan outputs are not compared. |
| RTL | 11 of 97,240 compare points are not proved, and they rest on 64 random runs of 20,000 cycles, which found no difference. The comparison holds scan_en and test_mode at 0 here too. |
| Crossings | The 85 crossings are checked for their structure only. Gray coding, pulse widths and the stability of the data are left to the bench, and shift mode was not searched. |
| Routing | The router's checker found no violation. The nets with a non-default rule from the clock tree step were held to the LEF's spacing, not to that rule's. |
| DRC | The flow's KLayout deck ran on 252 of the die's 1,260 windows, and `signoff run --seed` draws others. It found no marker outside the 14 rules that stock ASAP7 blocks also break, where 130,576 markers are not judged. The SRAMs have no layout and are taken as their LEF pins. |
| LVS | ASAP7 has no LVS deck. The check held every cell of the GDS to its library's layout and traced the metal and vias to every pin (no open among 134,937 nets, no short, all 450 ports labelled), but no device was extracted. The SRAMs are black boxes, taken as their LEF pins. |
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
chains) on the placed database. A run on a clean clone of commit c005474,
with an empty HOME, took 11.4 minutes on an otherwise idle machine of the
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
It fails when any of them fails: for release 1.1 it fails on the clock
report's one listed miss (clk_core insertion at SS). From a clean checkout
of commit d72e2d9 it took 2 h 48 min and failed on sign-off's setup at SS
as well, which commit 74e83ea mends (run record "make signoff from a clean
checkout", run 8). The three cases added with the RTL mends run as a second
bench of the same testbench (`[[extra_bench]]` in `signoff/usrx.toml`),
which coverage and mutants run. Other targets: `make cases` (regenerates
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
