# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Cells of the routed block, wires not drawn: symbol buffers along the north edge, the upright estimate table in the middle, map registers (orange), table unit (green), reorder (pink), equalizer (red), LLR output (blue); grey is logic whose names synthesis flattened](doc/images/usrx_routed.png)

The picture shows the cells of the routed block of the first full pass (RTL
of commit 4329eaa, flow of commit d9244b9), 691 x 174 um, with decap and
filler cells left out. The block is flat, a single hardened level, so flat
timing across a hierarchy does not apply. The RTL is frozen (run record "RTL freeze"),
with the core at 689.04 x 172.26 um.

## Targets and results

Figures come from the routed block of the first full pass and its whole
sign-off run (run record "Routed block, GDS and the first whole sign-off
run"; RTL of commit 4329eaa, flow of commit d9244b9) unless the row names
another run. Each run has a record in `runs/`, listed in `runs/runs.rst`.
The design is not signed off: the whole sign-off run ends in SIGNOFF FAIL
on slack, electrical slew and two clock items, while its other 25 checks
pass (among them equiv, rtl, gatesim, crossings, routing, drc, lvs and ir).
The failing items stand in `signoff/pending` with the misses of the
project's own scripts. The timing ECO on the routed database (`make eco`)
has repaired the database but not yet routed it, so none of its figures is
shown here.

Closed: function, coverage and mutants, the netlist checks, crossings,
routing, DRC, LVS, IR drop, the root-to-divided mismatch, SLVT share, scan
and the outline. Open: setup and hold after extraction, slew on data and
clock pins, port register skew, clock insertion and clk_core skew, and the
utilization.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 on the RTL; the workload run also passes on the synthesized and the routed netlist | sign-off bench and gatesim |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | -148 ps, 169 of 65,882 endpoints (miss) | sign-off slack, routed block |
| Hold at SS, TT and FF | slack >= 0 | -23 ps at SS, -31 ps at TT, -40 ps at FF (407 endpoints at FF; miss) | sign-off slack, routed block |
| Slew | sign-off: Liberty's 320 ps, and 60 ps on clock pins | 565 pins over 320 ps at SS; clock pins up to 321 ps at TT (misses) | sign-off electrical and clocks |
| Cells | 100,000 planned ceiling, 1.5 times for logic cells | 119,760 synthesized (size check passes); 150,917 on the routed block | sign-off size; floorplan check |
| SLVT share | at most 32% | 5.0% of cells | floorplan check, routed block |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze | RTL freeze |
| Starting utilization | 52% | 41.9% on the routed block (miss: the upright estimate table sets the height) | floorplan check, routed block |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 566 mean, 701 max at SS, 451 max at FF; divided 590 and 560 max at SS, 374 and 355 at FF (a miss at SS) | clock report, routed block |
| Skew | 80 ps in each domain | clk_core 210 ps at SS, 140 ps at FF (a miss); clk_half 35, clk_qtr 14, pclk 3 at SS | same |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 73.5 ps at SS, 46.7 ps at FF (met) | same |
| Port register skew | 50 ps (sign-off) | clk_core port registers 111 ps at SS (miss) | sign-off clocks |
| Scan | chains of about 1,500 flops at most | 24 chains of 1,348 or 1,349 flops (92 on pclk); flush of every chain passes on the routed netlist | scan flush, routed block |
| Static IR drop | 2.5% per rail | 0.89% on VDD and VSS at TT, 76.7 mW on the bench's workload, fed over the M9 pins | sign-off ir |
| Routing layers | signals M1 to M7, power M8 and M9 | detailed route clean in ten iterations, 1.32 m of wire; sign-off drc and lvs pass | routed block |
| Netlist checks | sign-off's gatesim, equiv, rtl, structure, crossings | all pass on the routed netlist | sign-off run, routed block |
| Coverage | 90% of lines and branches | 98.7% and 98.4% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | both bars pass; one survivor (queue admission delay) | sign-off mutants |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs two lanes side by side. One runs `signoff run signoff/usrx.toml
--only lock,design,bench,coverage,mutants -j 6`, then the four-state reset
and divider phase checks. The other runs the flow through global placement
on 8 threads, `signoff run --early` on the placed database and the
floorplan check (utilization, SLVT share, local density, clock reach,
macros, pins, chains). Each lane takes about 15 to 20 minutes on this
machine when it is otherwise idle. `make signoff` builds everything from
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
