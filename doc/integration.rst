Attock-USRX integration
=======================

``usrx``, the upstream burst receiver between the FFT bank on its north edge
and the LDPC decoders on its south edge, is delivered to the chip as one flat
hard block on ASAP7. The chip sees two clock ports (clk_core at 1 GHz
and the asynchronous APB clock pclk), one supply pair on M9 and 448 signal
pins. The divided clocks clk_half and clk_qtr are made inside the block and
never appear at its boundary. Everything below can be taken from the views
that ``make views`` writes into ``build/views``. The figures come from the
final database of release 1.1: run 8 of the run record "make signoff from
a clean checkout", a clean checkout of commit d72e2d9 to the routed block,
then the timing ECO and the whole sign-off run at commit 74e83ea.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``usrx.gds``
     - Layout of the routed block.
   * - ``usrx.lef``
     - Abstract of class BLOCK with the outline, the signal pins, VDD and
       VSS, and obstructions on every layer from M1 to M9 over the occupied
       area.
   * - ``usrx_slow.lib``
     - Timing model at SS, 0.63 V, 100 C (library ``usrx_slow``).
   * - ``usrx_typ.lib``
     - Timing model at TT, 0.7 V, 25 C (library ``usrx_typ``).
   * - ``usrx_fast.lib``
     - Timing model at FF, 0.77 V, 0 C (library ``usrx_fast``).
   * - ``usrx.v``
     - Flat netlist of the routed block, without supply ports, for flat
       timing and gate-level simulation.
   * - ``usrx.spef``
     - Parasitics of the routed block. The kit has one set of extraction
       rules, so the same file serves both corners.
   * - ``sdc/usrx_func.sdc``, ``sdc/usrx_shift.sdc``
     - Constraints of the two modes. They are generated from the project's
       SDC on the final database and read no other file.

The hand-off SDC is the project's SDC evaluated once. Our SDC counts the
port budgets from the mean clock arrival over each clock's registers, which
only the built tree can tell, so we evaluate it on the final database with
both corners loaded and write every constraint out. Each port delay then
carries the ``-reference_pin`` of the register nearest that mean at SS and
FF. The port environment that the block was closed against stays in the SDC: a
BUFx2_ASAP7_75t_R driving every input, the clock pins too, and 4 fF on every
port.

We write each timing model in a session of its own corner. With both corners
loaded, the fast model would get the slow corner's clock to output and hide
hold misses at the top. The model is written from the functional SDC without
its driving cells, because the model writer would add the driving cell's
delay to every arc, while the top drives the pins with its own cells. The
model writer also leaves the port delays, loads and derates out of the
arcs, since the top applies its own. The models contain:

- a setup and a hold arc from each input to its clock port, one figure for a
  rising and one for a falling input,
- a clock-to-output arc on each output, as a table over the load,
- the block's insertion delay on each clock port, as ``min_clock_tree_path``
  and ``max_clock_tree_path`` arcs over every register and SRAM clock pin that
  the port reaches, divided registers included.

OpenSTA relates a model arc only to a clock defined on a port, so with the
divided clocks in place the LLR bus would get no arc at all. We therefore
remove clk_half and clk_qtr before the model is written. clk_core then
reaches their registers through the divider gates with the same latency, and
the LLR arcs refer to clk_core (see Interface timing for the rule that
follows). The
clock-to-output arcs hold the latest path only, since the model writer keeps
no earliest one. The models list VDD and VSS as inputs without arcs.

Outline and placement
---------------------

The die is 691.20 x 174.42 um and the core 689.04 x 172.26 um, 1.08 um in
from every edge. Both were fixed at RTL freeze. The block is placed at R0
with its long edges north and south. ASAP7 allows no quarter turn of a block.
The abstract obstructs every layer from M1 to M9 over the block, so the top
routes nothing across it.

Pins
----

Signal pins lie on three edges, on the layers that the pin placer uses for
them. Where they stand along each edge follows the floorplan (Attock-USRX
specification, section Macro placement), and the LEF gives every position.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 68

   * - Edge
     - Layer
     - Pins
     - Ports
   * - north
     - M5
     - 47
     - ``fft_valid``, ``fft_i[15:0]``, ``fft_q[15:0]``, ``fft_channel[2:0]``,
       ``fft_subcarrier[10:0]``
   * - south
     - M5
     - 259
     - ``llr_valid``, ``llr_ready``, ``llr_data[239:0]``, ``llr_user[7:0]``,
       ``llr_channel[2:0]``, ``llr_first``, ``llr_last``, ``llr_error``,
       ``llr_lanes[2:0]``
   * - west
     - M4
     - 142
     - ``clk_core`` (middle of the edge), ``core_rst_n``, ``div_sync``,
       ``div_phase[1:0]``, ``pclk``, ``presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``test_mode``, ``scan_en``, ``scan_in[23:0]``,
       ``scan_out[23:0]``

``llr_lanes[0]`` is always 0, because a beat carries four, two or no lanes.
``apb_paddr[1:0]`` are not read.

Power
-----

VDD and VSS are the block's only supplies. Both are pins on M9, as upright
straps 1.6 um wide over the core's full height, VSS and VDD alternating, with
each net repeating every 21.6 um. The LEF gives their positions. The top
feeds them from its bumps, or continues them on M9 at the same positions.
Inside, M8 and M9 carry the mesh down to the M1 and M2 followpins, and the
SRAMs' M4 supply pins are joined by M5 straps.

The block's share of the static IR drop is the specification's limit of 2.5%
per rail, measured by sign-off at TT on the workload's activity with the
block fed at its M9 pins. Drops add across the levels, so the top's drop from
its bumps to these pins must fit in what the chip's budget leaves after that
2.5%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Block power at TT on the workload
     - 83.1 mW, of which 53.2 mW are the SRAMs: 25.7 mW from their typical-only Liberty views and 27.5 mW of added per-macro estimates (estimate)
   * - Static drop inside the block, VDD and VSS
     - 1.18% and 1.22% (8.3 and 8.5 mV), estimate

Both figures add to the SRAMs' Liberty power 3 mW per 256x256, 2 mW for
the 2048x39 and 1.5 mW for the 256x128, which are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Insertion at SS, min / mean / max
     - Insertion at FF, min / mean / max
   * - ``clk_core``
     - 1.0 GHz from the chip PLL, also the source of clk_half and clk_qtr
     - 348.4 / 390.3 / 420.9 ps
     - 223.5 / 254.7 / 277.3 ps
   * - ``pclk``
     - 100 MHz APB clock, asynchronous to clk_core
     - 99.4 / 106.8 / 109.2 ps
     - 54.2 / 58.1 / 59.6 ps

The insertion figures come from the clock report on the final database
(the timing ECO's database of release 1.1) with its extracted parasitics;
the ECO changes cells on data nets only. The SRAMs clock 38 to 109 ps
ahead of the registers' mean at SS by design and are not counted.

The specification's targets are 350 ps on clk_core and 420 ps on the divided
clocks. The routed block misses the clk_core target at SS by 40 ps on the
mean and meets every other one, so the top should balance against the
figures above rather than the targets. The clock report gives the minimum, mean and maximum over every
register of a clock. The mean is the figure the top balances against, since
every port budget counts from it. The top's tree should therefore deliver
clk_core to the block's pin earlier than to the FFT bank's output registers
and the decoders' input registers by the block's mean insertion, and
likewise pclk against the APB master. The models give the same insertion as clock tree path arcs, which the
top's tree builder allows for.

Interface timing
----------------

Every input and output delay in the hand-off SDC counts from the mean clock
arrival over the registers of its clock, through the ``-reference_pin``
register nearest that mean. The setup uncertainty is 3% of the period and
the hold uncertainty 10 ps, with 5% derates early and late.

.. list-table:: Port budgets, maximum and minimum delay outside the block
   :header-rows: 1

   * - Ports
     - Clock, func
     - func
     - Clock, shift
     - shift
   * - ``fft_*``, ``div_sync`` (in)
     - clk_core
     - 400 ps / 0
     - clk_core
     - 400 ps / 0
   * - ``div_phase`` (out)
     - clk_core
     - 400 ps / 0
     - clk_core
     - 400 ps / 0
   * - ``llr_*`` outputs
     - clk_qtr
     - 1.6 ns / 0
     - clk_qtr
     - 1.6 ns / 0
   * - ``llr_ready`` (in)
     - clk_qtr
     - 2.0 ns / 0
     - clk_qtr
     - 2.0 ns / 0
   * - ``apb_*`` (in and out)
     - pclk
     - 5.0 ns / 0
     - pclk
     - 5.0 ns / 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - pclk
     - 4.0 ns / 0
     - pclk
     - 4.0 ns / 0
   * - ``scan_in[23:1]``, ``scan_out[23:1]``
     - clk_core
     - 100 ps / 0
     - clk_core
     - 4.0 ns / 0
   * - ``core_rst_n``, ``presetn`` (in)
     - none
     - 1.0 ns to the synchronizer
     - none
     - 10 ns to the synchronizer
   * - ``test_mode``, ``scan_en`` (in)
     - none
     - held at 0
     - none
     - held at 1

In shift every clock has a 10 ns period, and the divider gates pass every
core pulse, so clk_half and clk_qtr equal clk_core.

Each interface is on a single clock, and the chip must keep to it:

- The FFT input, ``div_sync`` and ``div_phase`` are on clk_core. The top
  launches and captures them from the same clk_core tree.
- The LLR bus is on clk_qtr, whose rising edges are the clk_core rising edges
  that start a cycle in which ``div_phase`` reads 0. The decoders' 250 MHz
  clock must be clk_core divided by four and aligned by the same ``div_sync``
  pulse, so that its edges are those edges.
- APB is on pclk alone. The crossing to clk_core is inside the block, through
  two-stage synchronizers on the request and the acknowledge, so no path at
  the boundary relates pclk to clk_core.
- ``core_rst_n`` and ``presetn`` are asserted asynchronously and may change
  at any time. Each reaches only its synchronizer's first stage, and the block
  bounds that path to one core period.

Because the timing models refer the LLR arcs to clk_core, a top that times
them against its own clk_qtr would take the closest pair of clk_core and
clk_qtr edges, 1 ns apart. Paths through the LLR pins therefore get a
multicycle of four core cycles for setup and three for hold, counted at the
launch for the outputs (``set_multicycle_path -start``) and at the capture
for ``llr_ready`` (``-end``).

The models carry the latest clock to output only, so a hold check at the top
on the block's outputs uses a figure later than the earliest path. The top
keeps the difference as hold margin on the LLR, APB, ``div_phase`` and scan
outputs. ``make check-views`` prints its largest value at each corner. On
the views of release 1.1 it reads 21.5 ps at FF, 27.1 ps at TT and 37.5 ps
at SS, each on ``llr_data[165]``.

Alignment and reset
-------------------

The boundary behaviour of ``div_sync`` and of the resets is defined in the
specification (Attock-USRX specification, sections Divider phase and Resets).
The cycles that the chip needs are these, counted in clk_core cycles, each
numbered by the rising edge that starts it:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
     - What the chip sees
   * - Rise of ``div_sync`` first sampled at edge t
     - t to t+3
     - The running phase goes on.
   * -
     - t+4 to t+7
     - ``div_phase`` holds 3 and the divided clocks have no edge, unless the
       running phase already gives phase 0 at t+4, in which case nothing
       changes.
   * -
     - t+8
     - Phase 0: the first LLR bus edge of the new alignment.
   * - ``core_rst_n`` first sampled low at t1
     - t1+1 to F-1
     - The running phase goes on, with a hold window in progress and the
       alignment of a rise first sampled up to t1+1. clk_core registers are
       reset at t1+2, clk_half registers at the second clk_half edge from
       t1+2, and the LLR output at the first phase-0 edge from t1+3, so
       ``llr_valid`` is low from there. Every divided period is nominal.
   * -
     - F
     - The second phase-0 cycle at or after t1+2 (t1+6 to t1+9 without an
       alignment). ``div_phase`` reads 0 from here.
   * -
     - from F+1
     - The divided clocks pulse on every core edge.
   * - ``core_rst_n`` first sampled high at t0
     - t0
     - Last cycle of the internal reset.
   * -
     - t0+2
     - Last forced pulse. A ``div_sync`` held high across the reset counts
       as one rise first sampled here.
   * -
     - t0+3
     - Phase 3.
   * -
     - t0+4
     - First phase-0 cycle of normal running and first functional edge of
       the divided clocks.

``core_rst_n`` must stay low for at least 16 core cycles and ``presetn`` for
at least 4 pclk cycles. While the core is in reset the block ignores the FFT
input, holds ``llr_valid`` low and completes every APB access with
``apb_pslverr``, and it may still do so for a few pclk cycles after the release
(Attock-USRX interface, section Resets alone). ``presetn`` resets only the APB
side. Rises of ``div_sync`` two or three core cycles apart keep the divided
clocks stopped, and rises four to seven apart leave a phase-0 cycle at t+8 of
each rise. While a channel is armed, a train of either kind must end within 78
core cycles of its first hold (Attock-USRX interface, section Where requests
meet).

Scan
----

The block has 24 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Chain 0
holds the pclk flops (about 90) and chains 1 to 23 the clk_core-family flops
(about 1,350 each). On the routed block of variant s2, chain 0 holds 92
flops and chains 1 to 23 hold 1,348 (chains 1, 8 and 16) or 1,349. The
scan flops have only an inverted output, so every flop inverts the chain once
and the pattern tool must take each chain's parity from the netlist. Shift
runs at 100 MHz on clk_core and pclk with ``test_mode`` and ``scan_en`` at 1,
which opens every divider gate and every functional clock gate. In functional
operation the top holds both at 0.

Estimates
---------

The SRAMs have typical-corner views only, and sign-off derates them by 10% at
SS and FF. No port arc of the timing models passes through an SRAM (checked
on the netlist of the first routed block), so the port arcs rest on the
standard cells' slow and fast views alone. The SRAM clock pins are sinks of
the clock tree, so the insertion delays count their typical-view load. The
block's internal timing through the SRAMs, its power and its IR drop are
estimates.

Reading the views back
----------------------

``make check-views`` reads the views in ``build/views`` and fails on any
mismatch, on a missing file or section and on any line that it cannot parse.
``make views`` runs it last. It checks that:

- the LEF, the three timing models and the netlist name the same signal pins with
  the same directions,
- every signal pin of the LEF lies on its planned edge on the planned layer,
  and no two pins overlap,
- the obstructions on each of M1 to M7 cover the core, and VDD and VSS have
  shapes on M9 only,
- each hand-off SDC starts by saying it is generated, reads no file, names no
  path and reads without a warning on the delivered netlist, with the clocks
  and periods of its mode,
- each timing model has exactly the port arcs that OpenSTA finds on the
  delivered netlist, SPEF and functional SDC at its corner, and each of them
  (setup, hold, clock to output at the pin's own load, and insertion) agrees
  with that STA within 1 ps.

Both sides come from the same delay calculation on the same netlist,
parasitics and libraries, so they differ only by rounding, and on the views
of the first routed block the largest difference was below 0.001 ps. A
tolerance of 1 ps keeps well clear of that, and stays well below the smallest
real fault. On that block at SS, a driving cell left on the clock ports moves
every clock-to-output arc by 10 ps on clk_core and by 41 ps on pclk, and the
slow and fast models differ by about 240 ps in the clk_core insertion alone.
