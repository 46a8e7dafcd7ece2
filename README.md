# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Block after the clock tree: symbol buffers along the north edge, the upright estimate table in the middle, map registers (orange), table unit (green), reorder (pink), equalizer (red), LLR output (blue); grey is logic whose names synthesis flattened](doc/images/usrx_placed.png)

The picture is the block after the clock tree and repair, in the first full
pass (flow of commit d9244b9), 691 x 174 um. The block is flat, a single
hardened level, so flat timing across a hierarchy does not apply. The RTL
is frozen (run record "RTL freeze"), with the core at 689.04 x 172.26 um.

## Targets and results

Figures come from the first full pass (RTL of commit 4329eaa, flow of commit
d9244b9) unless the row names another run. Each run
has a record in `runs/`, listed in `runs/runs.rst`. The design is not signed
off. Detailed routing of the first full pass had not finished when these
figures were taken, so no GDS and no whole sign-off run exist yet. The
targets that the project's own scripts miss stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 on the RTL and on the netlist after global route | bench run `workload`; first full pass |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | -0.1 ps at one endpoint after the clock tree and repair, placement parasitics; routed figure not yet | first full pass |
| Hold at SS and FF | slack >= 0 | +2.4 ps at SS; -4.1 ps at FF (27 endpoints) after the tree and repair, placement parasitics | first full pass |
| Cells | 100,000 planned ceiling, 1.5 times for logic cells | 119,760 synthesized (size check passes); 150,917 after the tree and repair | first full pass |
| SLVT share | at most 32% | 5.0% of cells after the tree | floorplan check, first full pass |
| Outline | 4:1, long edges north and south | die 691.20 x 174.42 um, core 689.04 x 172.26 um, fixed at RTL freeze | RTL freeze |
| Starting utilization | 52% | 41.9% after the tree (miss: the upright estimate table sets the height) | floorplan check, first full pass |
| Insertion delay | 350 ps core, 420 ps divided | clk_core 536 mean, 667 max at SS, 405 max at FF; divided 549 and 534 max at SS, 330 and 322 at FF (a miss at SS) | clock report after the tree, placement parasitics |
| Skew | 80 ps in each domain | clk_core 193 ps at SS, 119 ps at FF (a miss); clk_half 23, clk_qtr 8, pclk 2 at SS | same |
| Root-to-divided mismatch | 80 ps at every crossing register, SS and FF | 64 ps at SS, 36 ps at FF; not yet from the routed database | same |
| Scan | chains of about 1,500 flops at most | 24 chains of 1,348 or 1,349 flops (92 on pclk), stitched again by clock arrival after the tree | scan flush |
| Static IR drop | 2.5% per rail | not yet | |
| Routing layers | signals M1 to M7, power M8 and M9 | global route M2 to M7 without overflow, 1.59 m of wire; detailed route not finished | first full pass |
| Netlist checks | sign-off's gatesim, equiv, rtl, structure, crossings | all pass on the netlist after global route, which detailed routing keeps | first full pass |
| Coverage | 90% of lines and branches | 98.7% and 98.4% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor (queue admission delay) | mutant check |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/usrx.toml --only lock,design,bench,coverage,mutants`,
the four-state reset and divider phase checks, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check; it takes about 35 minutes on this machine. `make signoff` builds
everything from synthesis to GDS (`make finish`), then runs the whole
`signoff run signoff/usrx.toml` and the project's own checks on the final
database: four-state reset, divider phase, scan flush, the floorplan check
(utilization, SLVT share, macros, pins, chains) and the clock report at SS and
FF. It fails when any of them fails, and takes several hours. Other targets:
`make cases` (regenerates `tests/cases/` from the model; the generated files
are committed), `make synth`, `make place`, `make early`, `make
check-floorplan`, `make four-state-reset`, `make divider-phase`, `make
scan-flush`, `make clock-report` (on any database, `CLOCK_DB=`), `make
cts-variant` (the flow's clock tree step without repair on a copy of the
placement) and `make route-trial`.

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
