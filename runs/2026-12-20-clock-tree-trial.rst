Clock tree trial on the first placement
=======================================

We built a first clock tree on a scratch copy of the full placed database
(``3_place.odb``, SHA-1 ``dd2e3c1a``) with ``flow/cts_trial.tcl``. The run
reads only the slow corner (the SS Liberty files that ``flow/config.mk``
names, with the SRAMs' typical views) and the functional SDC from the
repository root. It uses the platform's RC with clock wires at M5
(``set_wire_rc -clock -layer M5``). The ten SRAM clock pins are taken off
before the tree is built and hung afterwards on the nearest register leaf of
their own clock. The tree is OpenROAD's ``clock_tree_synthesis`` with a
BUFx16f root, BUFx4, BUFx8 and BUFx12 LVT buffers, sink clustering and clock
net repair. Detailed placement and placement parasitics follow. The run takes
1.5 minutes on 4 threads. Outputs are in ``build/trials/cts/``.

The first run left the tree builder's insertion delay balancing on. That
balancing treats each of the 724 clock gates as a sink with a subtree of its
own, and it put about 30 delay buffers ahead of every divider gate, so the
divided clocks came out about 700 ps after clk_core:

.. code-block:: text

   clk_half   source latency  701.9  1403.6
   ...
   delaybuf_148_clk_core/Y (BUFx16f_ASAP7_75t_L)   1051.8
   delaybuf_149_clk_core/Y (BUFx16f_ASAP7_75t_L)   1071.7

The script now passes ``-no_insertion_delay``. Arrivals below are each
register's clock pin, midway between early and late, as sign-off measures them
(clock gates, divider gates and SRAMs are not counted as registers).

.. list-table:: Register clock arrivals at SS, before and after
   :header-rows: 1

   * - Figure
     - Balancing on
     - ``-no_insertion_delay``
     - Target
   * - clk_core insertion, min / mean / max
     - 613 / 710 / 835 ps
     - 497 / 613 / 769 ps
     - 350 ps
   * - clk_core skew
     - 221 ps
     - 272 ps
     - 80 ps
   * - clk_half insertion, min / mean / max
     - 1441 / 1446 / 1456 ps
     - 664 / 668 / 678 ps
     - 420 ps
   * - clk_qtr insertion, min / mean / max
     - 1417 / 1423 / 1427 ps
     - 667 / 673 / 677 ps
     - 420 ps
   * - clk_half and clk_qtr skew
     - 15 and 10 ps
     - 15 and 10 ps
     - 80 ps
   * - pclk insertion, mean (skew)
     - 162 ps (1 ps)
     - 162 ps (1 ps)
     -
   * - Mismatch, clk_core to clk_half (2,310 pairs)
     - 699 to 782 ps
     - -47 to 172 ps
     - 80 ps
   * - Mismatch, clk_core to clk_qtr (10,606 pairs)
     - 612 to 757 ps
     - 33 to 164 ps
     - 80 ps

The mismatch of a crossing pair is the divided register's arrival minus the
clk_core register's. The pairs are the start and end registers of the worst
path into each endpoint, up to 20 start registers each, in both directions
between clk_core and each divided clock (``find_timing_paths``). The east end
(the last 70 um before the easternmost register, at 615.7 um) reaches 638 ps
on clk_core and 677 ps on clk_qtr. The clk_half registers stop at 324 um.

The split by segment shows where the budget of the specification (Physical
plan, Clock tree) is lost. The first segment ends at the input of the tree's
root buffer.

.. list-table:: Insertion by segment at SS, ``-no_insertion_delay``
   :header-rows: 1

   * - Segment
     - clk_core
     - clk_half and clk_qtr
     - Budget
   * - Port to root buffer
     - 193 ps
     - 193 ps
     - 40 ps
   * - Tree buffers and gates, min / mean / max
     - 270 / 392 / 519 ps
     - 442 / 444 / 449 and 444 / 448 / 451 ps
     - 205 ps (trunk and tap)
   * - Leaf, min / mean / max
     - 19 / 29 / 92 ps
     - 29 / 31 / 38 and 31 / 33 / 34 ps
     - 70 ps

Every segment above the leaf is over its budget. The port segment holds four
buffers (``wire33577`` to ``wire33580``, BUFx6f and BUFx10 in SLVT) that the
placement's repair put on the clk_core port net, and the SDC's BUFx2 driving
cell (about 65 ps at the port). The tree builder roots its H-tree in the
middle of the sink region instead of running a trunk from the west edge. The leaves are well inside their 70 ps.

The SRAM clock pins land at 567 to 711 ps on the symbol buffers (clk_core
mean 613 ps). The two tables come out at 741 ps (estimate table) and 791 ps
(user table) against a clk_half mean of 668 ps. ``u_half_gate_estimate_table``
and ``u_half_gate_user_table`` clock nothing but their table, so their nets
had no sinks for the tree builder (CTS-0041), and each table hangs unbuffered
on an ICGx1.

Not measured yet: the fast corner, which the mismatch target also covers;
routed parasitics (these are placement estimates with clock wires at M5); hold
and setup after the tree, which were not repaired; clock slew and capacitance;
and every crossing pair (only up to 20 start registers for each endpoint were
taken). The tree is the stock one, not the M7 trunk with M6 taps and divider
gates as leaf drivers that the specification plans, so it says nothing yet
about that structure. The tool's list of tree cells also shows 7 BUFx16f in
SLVT, outside the LVT list that was given.
