# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Cells of the packed floorplan's placement: symbol buffers along the north edge from the west, the user and estimate tables at the east end of the logic, map registers (orange), table unit (green), reorder (pink), equalizer (red), demapper (yellow), LLR output (blue); the east 250 um of the core holds only decap and filler; grey is logic whose names synthesis flattened](doc/images/usrx_placed.png)

The picture shows the cells of the packed floorplan's placed database
(variant c2 of commit f64ad5b), 691 x 174 um, drawn by
`scripts/layout_dump.tcl` and `scripts/layout_picture.py`. The block is
flat, a single hardened level, so flat timing across a hierarchy does not
apply. The RTL is frozen (run record "RTL freeze"), with the core at
689.04 x 172.26 um.

## Targets and results

The design is not signed off. The floorplan and clock tree were redesigned
after the first full pass (run record "Packed floorplan and leaf-driver
clock tree"; flow of commit f64ad5b, RTL unchanged since 4329eaa), and the
new layout has reached global route: its detailed route was stopped by the
machine's memory limit at 49 GB on 12 threads, so it has no routed
database, extraction or sign-off run yet. The table gives the packed
floorplan's figures at the clock tree step and global route, with estimated
parasitics, next to the first full pass's routed figures and its whole
sign-off run (run record "Routed block, GDS and the first whole sign-off
run"; flow of commit d9244b9), which are the last sign-off figures. The
packed floorplan's database was built with the flow of commit f64ad5b, and
its clock figures come from the clock report under the constraints of
commit bc202e6, which restore the port driver on the clock pins. Commit
bc202e6 also changed the scan order, the clock nets' names and the hold
sessions' supply connections; a clock tree built with it passed the scan
flush of all 24 chains, and it has not yet been taken further. The open
items stand in `signoff/pending`.

Closed on the RTL and on the first pass's routed netlist: function,
throughput, coverage and mutants, the netlist checks, crossings, routing,
DRC, LVS, IR drop, SLVT share, scan and the outline. Closed on the packed
floorplan at the clock tree step: divided clock insertion, skew in every
domain and the root-to-divided mismatch, at SS and FF (not yet on a routed
database). Open: a routed database of the packed floorplan and its
sign-off run (setup, hold, slew, clock pin slew, port register skew),
clk_core insertion at SS (367 ps mean, 400 ps at most, against 350),
local density in the symbol buffer pin channels after hold repair (96.6%
against 70%), detailed route memory, and the utilization.

| Target | Specification | Packed floorplan (f64ad5b), estimated | First pass, routed (d9244b9) |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | (RTL unchanged) | 819.2 on the RTL; passes on the synthesized and the routed netlist (sign-off bench, gatesim) |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | +0.2 ps at global route, after its repair | -148 ps, 169 of 65,882 endpoints (sign-off slack) |
| Hold at SS, TT and FF | slack >= 0 | met at SS and FF after the per-corner repair at the tree (13,886 hold buffers, most on the SRAM inputs) | -23 ps at SS, -31 ps at TT, -40 ps at FF (sign-off slack) |
| Slew | sign-off: Liberty's 320 ps, and 60 ps on clock pins | leaf drivers with at most 16 registers, sized for about 45 ps at TT; 73 slew misses fixed at global route | 565 pins over 320 ps at SS; clock pins up to 321 ps at TT |
| Cells | 100,000 planned ceiling | 119,772 synthesized | 119,760 synthesized (size check passes); 150,917 on the routed block |
| SLVT share | at most 32% | 6.2% of cells at placement | 5.0% of cells |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze | same |
| Starting utilization | 52% | 39.6% at placement (miss: the upright estimate table sets the height) | 41.9% |
| Local density | 70% in any 20 x 20 um window (specification) | worst 57.7% at placement; 96.6% at global route, 30 windows over, all in the symbol buffer pin channels where the hold buffers of the SRAM inputs stand (miss) | not measured |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 367 mean, 400 max at SS (miss), 262 max at FF; divided 380 and 378 max at SS | clk_core 566 mean, 701 max at SS |
| Skew | 80 ps in each domain | clk_core 72.5 at SS, 56.1 at FF; clk_half 38, clk_qtr 27, pclk 14 at SS | clk_core 210 ps at SS |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 36.4 and 26.4 ps at SS, 27.9 and 20.9 ps at FF | 73.5 at SS, 46.7 at FF |
| Port register skew | 50 ps (sign-off) | not yet judged | 111 ps at SS |
| Scan | chains of about 1,500 flops at most | 24 chains of 1,348 or 1,349 flops; 31,092 shift hops, mean 5.1 um, 182 over 40 um | flush of every chain passes on the routed netlist |
| Static IR drop | 2.5% per rail | not yet judged | 0.89% at TT, 76.7 mW on the workload (sign-off ir) |
| Routing | signals M1 to M7, power M8 and M9; detailed route under 40 GB | global route with no overflow, 13% of the resources; detailed route stopped at 49 GB on 12 threads | detailed route clean in ten iterations, 41.6 GB; sign-off drc and lvs pass |
| Coverage | 90% of lines and branches | (RTL unchanged) | 98.7% and 98.4% |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20; one survivor (queue admission delay) | same |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. One runs `signoff run signoff/usrx.toml
--only lock,design,bench,coverage,mutants -j 6`, then the four-state reset
and divider phase checks. The other runs the flow through global placement
on 8 threads, `signoff run --early` on the placed database and the
floorplan check (utilization, SLVT share, local density, clock reach,
macros, pins, chains). A run on a clean clone of commit bc202e6 took
31 minutes, most of it in the flow lane's global placement, with the
logic lane done in about 10. `make signoff` builds everything from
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
measurement behind the clock budget is `scripts/trunk_segment.tcl`.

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
