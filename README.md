# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Routing of the packed floorplan's routed block, M3 to M7: the logic and the symbol buffers (under the M6 routes, purple) in the western 430 um, the user and estimate tables with the estimator column between them, and in the east only the power grid's straps over decap and filler](doc/images/usrx_routed.png)

The picture shows M3 to M7 of the routed block of variant s2 (flow of
commit ccf0b68), 691 x 174 um, drawn from its GDS by
`scripts/layout_render.py`; `doc/images/usrx_placed.png` shows its cells by
unit. The block is flat, a single hardened level, so flat timing across a
hierarchy does not apply. The RTL is frozen (run record "RTL freeze"), with
the core at 689.04 x 172.26 um.

## Targets and results

The design is not signed off. After the first full pass, the floorplan and
the clock tree were redesigned (run record "Packed floorplan and
leaf-driver clock tree") and the SRAM clocks were moved ahead of their
write registers (run record "SRAM clock advance and delay cells for
hold"). That layout is now routed: variant s2, flow of commit ccf0b68, RTL
unchanged since 4329eaa, built from placement on and routed in 2 h 33 min
with no violation left, at a peak of 45.7 GB. The table gives its figures
from the whole sign-off run (signoff 1.6d, started on the routed block and stopped at the landing after 1 h 40 min, before its slack and routing checks had reported), the project's own checks on the
same database, and the first full pass's routed figures beside them. The
timing ECO has not been run on it. The open items stand in
`signoff/pending`.

Closed on the routed block of the packed floorplan, by the sign-off run:
design, bench, size, structure, coverage, mutants, equivalence, gatesim,
rtl, crossings, placement, grid, macros, power, IR drop, DRC, LVS, the
constraint checks (sdc, constrained, exceptions), corners and parasitics,
and in the clocks check clock pin slew and port register skew. Closed by the
project's own checks on it: local density, skew in every domain, the
divided clocks' insertion, the root-to-divided mismatch at SS and FF, SLVT
share, reach and the scan flush of all 24 chains. Open: setup at SS and
hold at TT and FF (the ECO has not been run), Liberty slew on 7 pins,
clk_core insertion at SS (391.7 ps mean, 422.2 ps at most, against 350),
detailed route memory (45.7 GB against 40) and the utilization.

| Target | Specification | Packed floorplan, routed (s2, ccf0b68) | First pass, routed (d9244b9) |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | (RTL unchanged) bench 16 of 16 on the RTL; gatesim 24 of 24 on the routed netlist | 819.2 on the RTL; passes on the synthesized and the routed netlist (sign-off bench, gatesim) |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | -23.6 ps at SS on a clock gate enable (func), +258.8 ps at TT; read from the sign-off run's timing reports, whose slack check had not reported | -148 ps, 169 of 65,882 endpoints (sign-off slack) |
| Hold at SS, TT and FF | slack >= 0 | +1.8 ps at SS, -11.5 ps at TT, -30.3 ps at FF, the worst on symbol buffer 7's SRAM inputs (review row R2); read from the same reports | -23 ps at SS, -31 ps at TT, -40 ps at FF (sign-off slack) |
| Slew | sign-off: Liberty's 320 ps, and 60 ps on clock pins | 7 pins over 320 ps at SS (worst 352 ps), 1 at FF (the estimate table's divider gate clock pin, 320.2 ps); clock pins and port register skew pass (sign-off electrical and clocks) | 565 pins over 320 ps at SS; clock pins up to 321 ps at TT |
| Cells | 100,000 planned ceiling | 119,772 synthesized (size check passes); 129,417 standard cells on the routed block, fill and taps aside | 119,760 synthesized; 150,917 on the routed block |
| SLVT share | at most 32% | 6.0% of cells (floorplan check) | 5.0% of cells |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze | same |
| Starting utilization | 52% | 41.2% (miss: the upright estimate table sets the height) | 41.9% |
| Local density | 70% in any 20 x 20 um window (specification) | worst 68.1%, no window over (floorplan check) | not measured |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 391.7 mean, 422.2 max at SS (miss), 285.6 max at FF; divided 405.9 and 403.2 max at SS (clock report, extracted) | clk_core 566 mean, 701 max at SS |
| Skew | 80 ps in each domain | clk_core 73.0 at SS, 61.8 at FF; clk_half 43.2, clk_qtr 30.2, pclk 15.5 at SS | clk_core 210 ps at SS |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 42.4 and 34.8 ps at SS, 34.6 and 29.8 ps at FF | 73.5 at SS, 46.7 at FF |
| Port register skew | 50 ps (sign-off) | passes (sign-off clocks) | 111 ps at SS |
| Scan | chains of about 1,500 flops at most | 23 chains of 1,348 or 1,349 flops and one of 92; chain 0 holds the pclk flops; flush of every chain passes on the routed netlist (scan flush) | flush of every chain passes on the routed netlist |
| Static IR drop | 2.5% per rail | passes (sign-off ir, static, workload activity); the flow's own analysis with default activity at SS reads 22.0% on VDD and 20.6% on VSS, at the estimator column | 0.89% at TT, 76.7 mW on the workload (sign-off ir) |
| Routing | signals M1 to M7, power M8 and M9; detailed route under 40 GB | no violation after eight iterations, 2 h 16 min on 14 threads; peak 45.7 GB (miss); sign-off drc and lvs pass, its routing check had not reported | detailed route clean in ten iterations, 41.6 GB; sign-off drc and lvs pass |
| Coverage | 90% of lines and branches | (RTL unchanged) | 98.7% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 20 of 20 with the bench of this commit, no survivor (run record "Mutant check"); 19 of 20 before | 30 of 30 and 19 of 20 |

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
the placement stays. `make signoff` builds everything from
synthesis to GDS (`make finish`: placement, the clock tree, hold repair in
one session per corner, global route with its repair at SS, detailed
route, fill and GDS), runs the timing ECO on the routed database (`make
eco`: setup and hold repair at SS, hold repair at FF, each in a session of
one corner, then routing of the changed nets and the ECO's own GDS), then
the whole `signoff run signoff/usrx.toml -D variant=eco` and the project's
own checks on the ECO's database: four-state reset, divider phase, scan
flush, the floorplan check, the clock report at SS and FF, and the hand-off
views (`make views`: GDS, LEF, a timing model per corner at SS, TT and FF,
netlist, SPEF and a stand-alone SDC per mode in `build/views`, read back by
`make check-views`). It fails when any of them fails. It has not yet run
end to end from a clean checkout. Other targets: `make cases` (regenerates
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
Verilator 5, Icarus Verilog 13 or later, KLayout and Python 3. The flow's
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
