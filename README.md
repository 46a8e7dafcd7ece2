# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 120,000 cells and ten SRAMs.

![Placed block: symbol buffers along the north edge, the upright estimate table in the middle, map registers (orange), table unit (green), reorder (pink), equalizer (red), LLR output (blue); grey is logic whose names synthesis flattened](doc/images/usrx_placed.png)

The picture is the placement of commit 4329eaa, 691 x 174 um.

## Targets and results

Flow, bench, coverage and mutant figures are from commit 4329eaa, except the
clock tree and routing trials, which ran on earlier placements as their
records say. Each figure's run is in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 | bench run `workload` |
| Setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | -43.9 ps (TNS -98 ps) at detailed placement, ideal clocks | placement of the re-pipelined design |
| Hold at SS and FF | slack >= 0 | not yet: -1.26 ns at SS with the stock tree, before repair | stock clock tree and global route |
| Cells | 100,000 ceiling (50,000 first planned) | 119,772 (114,214 without buffers and ties) | placement of the re-pipelined design |
| SLVT share | at most 32% | 8.0% of cells after synthesis | placement of the re-pipelined design |
| Outline | 4:1, long edges north and south | 689.0 x 172.3 um core | placement |
| Starting utilization | 52% | 39.8% (miss: the upright estimate table sets the height) | placement of the re-pipelined design |
| Insertion delay | 350 ps core, 420 ps divided | 613 / 668 / 673 ps mean (stock tree, a miss) | clock tree trial |
| Scan | chains of about 1,500 flops at most | 24 chains, 1,348 or 1,349 flops each (92 on pclk), flush passes | scan flush |
| Skew | 80 ps | 272 ps on clk_core (stock tree, a miss) | clock tree trial |
| Root-to-divided mismatch | 80 ps | up to 172 ps (stock tree, a miss) | clock tree trial |
| Static IR drop | 2.5% per rail | not yet | |
| Routing layers | signals M1 to M7, power M8 and M9 | M2 to M7; global route without overflow (12.9% of capacity) | stock clock tree and global route |
| Coverage | 90% of lines and branches | 98.7% and 98.4% | coverage |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 95%; one survivor (queue admission delay) | mutant check |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/usrx.toml --only lock,design,bench,coverage,mutants`,
the four-state reset and divider phase checks, the flow through global
placement, `signoff run --early` on the placed database and the floorplan
check; it takes about 35 minutes on this machine. Other targets: `make cases`
(regenerates `tests/cases/` from the model; the generated files are
committed), `make synth`, `make place`, `make early`, `make check-floorplan`,
`make four-state-reset`, `make divider-phase`, `make scan-flush`,
`make route-trial` and `make cts-trial` (the last three on the placed
database).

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
