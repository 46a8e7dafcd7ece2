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

Figures are from the runs named in `runs/runs.rst`; the flow figures come
from commit 224ab4d, the bench figures from commit 8bc112d.

| Target | Specification | Measured | Where |
|---|---|---|---|
| Throughput | 819.0 M subcarriers/s | 819.2 | bench run `workload` |
| clk_core setup at SS, 5% OCV, 3% uncertainty | slack >= 0 | -0.176 ns at placement, ideal clocks | first placement |
| Hold at SS and FF | slack >= 0 | not yet (no clock tree) | |
| Cells | about 50,000 planned, ceiling 100,000 | 102,501 (95,584 without buffers and ties) | first synthesis |
| SLVT share | at most 32% | 12.3% of cells after synthesis | first synthesis |
| Outline | 4:1, long edges north and south | 689.0 x 172.3 um core | first placement |
| Starting utilization | 52% | 39.2% (miss: upright estimate table sets the height) | first placement |
| Skew, insertion, root-to-divided mismatch | 80 ps, 350/420 ps, 80 ps | not yet | |
| Static IR drop | 2.5% per rail | not yet | |
| Routing layers | signals M1 to M7, power M8 and M9 | set in the flow | |

## What is closed and what is open

Closed: the specification, interface and review documents; the full RTL with
`CHANNELS` 8; the reference model and eleven generated test cases; the
testbench, whose eleven runs pass under `signoff run --only bench`; the
mutant check (`--only mutants` passes its bars); the own four-state reset and
divider phase checks; constraints for the `func` and `shift` modes; the flow
through detailed placement with the project's floorplan, macro, pin, power
grid and scan scripts.

Open: timing closure (placement misses by 176 ps before the fixes in
progress), the clock tree, routing, GDS and every layout and timing check of
sign-off, coverage, gate-level simulation, scan flush, the clock report, IR
drop, and the hand-off views. The block is not signed off. The design is
flat, so flat timing across a hierarchy does not apply. `signoff/pending`
lists what fails with its figure.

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
