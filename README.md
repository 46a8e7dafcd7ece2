# Attock-USRX

Attock-USRX is the upstream burst receiver of a cable headend, built on ASAP7
at 1.0 GHz. It takes the FFT bank's output for eight 2K-mode OFDMA channels
(819.2 M subcarriers/s), estimates each user's channel from the pilots in a
clk_half read-blend-write loop over two SRAM tables, equalizes every data
subcarrier, gathers each user's minislots from eight symbol buffers and sends
max-log LLRs to the LDPC decoders on a 240-bit valid/ready bus at 250 MHz.
Firmware configures it over APB. The block is one flat level, `usrx`, of
about 100,000 cells and ten SRAMs.

![Placed block: symbol buffers along the north edge, the upright estimate table in the middle, map registers (orange), table unit (green), reorder (pink), equalizer (red), LLR output (blue); grey is logic whose names synthesis flattened](doc/images/usrx_placed.png)

The picture is the first placement (commit 224ab4d), 691 x 174 um.

## Targets and results

Flow figures are from the placement of commit 85e078f (20 scan chains, before
the change to 24); bench, coverage and mutant figures from commit a7412f9. Each
figure's run is in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 | bench run `workload` |
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | -17.5 ps (TNS -27 ps) at detailed placement, ideal clocks | placement with the area script |
| Hold at SS and FF | slack >= 0 | not yet (no clock tree) | |
| Cells | 100,000 ceiling (50,000 first planned) | 119,937 (114,401 without buffers and ties) | synthesis mapping |
| SLVT share | at most 32% | 8.5% of cells after synthesis | synthesis mapping |
| Outline | 4:1, long edges north and south | 689.0 x 172.3 um core | placement |
| Starting utilization | 52% | 39.7% (miss: the upright estimate table sets the height) | placement |
| Insertion delay | 350 ps core, 420 ps divided | 613 / 668 / 673 ps mean (stock tree, a miss) | clock tree trial |
| Skew | 80 ps | 272 ps on clk_core (stock tree, a miss) | clock tree trial |
| Root-to-divided mismatch | 80 ps | up to 172 ps (stock tree, a miss) | clock tree trial |
| Static IR drop | 2.5% per rail | not yet | |
| Routing layers | signals M1 to M7, power M8 and M9 | M2 to M7 set in the flow; estimate table nets routed clean | routing trial |
| Coverage | 90% of lines and branches | 98.7% and 98.4% | coverage |
| Mutants | 26 of 30, 14 of 20 in control | passes; one survivor (queue admission delay) | mutant check |

## Running it

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs `signoff run signoff/usrx.toml --only lock,design,bench`, the flow
through global placement, `signoff run --early` on the placed database and
the floorplan check. Other targets: `make cases` (regenerates `tests/cases/`
from the model; the generated files are committed), `make synth`,
`make place`, `make early`, `make check-floorplan`, `make four-state-reset`
and `make divider-phase`.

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
