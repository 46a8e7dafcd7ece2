Clock tree step of the flow
===========================

The two earlier trials worked on copies outside the flow. This time the clock
tree is built by the flow's own step, with ``flow/clock_tree.tcl`` before the
tree builder and ``flow/clock_tree_post.tcl`` after it, and each variant ran
as ``make cts-variant`` on the same placement (commit 5d38021 RTL, a fresh
build on this machine, 3_place.odb ``48296937``) with timing repair left out.
Each figure comes from ``scripts/clock_report.tcl`` at SS with placement
parasitics, which is the clock report of the hand-off, run on the variant's
4_1_cts.odb. Slack is the flow's own line after the tree, before any repair.

The first build stopped with a segmentation fault when the post hook read the
SDC again. ``set_load 4 [get_ports *]`` reached the supply ports, which are
ports of the netlist once the tree is built and have no timing vertex:

.. code-block:: text

   Signal 11 received
    2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

The SDC now sets the load on inputs and outputs only.

.. list-table:: Register clock arrivals at SS after the tree (ps)
   :header-rows: 1

   * - Variant
     - clk_core min / mean / max
     - clk_half mean
     - clk_qtr mean
     - Mismatch to clk_half
     - Mismatch to clk_qtr
     - Setup, hold
   * - v1: gates sized, insertion delay balancing on
     - 686 / 749 / 873
     - 1463
     - 1477
     - 674 to 760
     - 598 to 760
     - -761, -1055
   * - v2: as v1, balancing off
     - 592 / 685 / 843
     - 731
     - 720
     - -57 to 138
     - 5 to 122
     - -40, -332
   * - v4: as v2, gates over 32 registers cloned per 24, no subtrees below gates
     - 593 / 670 / 828
     - 668
     - 667
     - -87 to 73
     - -29 to 62
     - -404, -401
   * - v5: as v4, clusters of 16
     - 583 / 671 / 799
     - 669
     - 664
     - -114 to 75
     - -42 to 63
     - -604, -370
   * - v6: as v4, also gates spread over 40 um split
     - 510 / 587 / 702
     - 586
     - 585
     - -55 to 59
     - -29 to 59
     - -411, -366
   * - v7: as v6, clock nets timed and routed on M6 and M7
     - 474 / 536 / 667
     - 536
     - 530
     - -58 to 64
     - -19 to 52
     - -416, -350

What each step showed:

- With insertion delay balancing on (v1), the tree builder puts all 729 clock
  gates on a tree of their own, as it does for macros, and delays the divider
  gates by about 700 ps. Off (v2), the gates' own clock pins arrive with the
  free registers, so a gated register comes one gate and one subtree later.
- Synthesis left 2,443 of the 29,850 clk_core registers ungated. The tree
  builder gave each gate a subtree of one or two BUFx16f even for 32
  registers, so the gated registers came up to 190 ps after the free ones
  (v2). With every gate driving its registers directly (v4 on), a gated
  register is one gate delay, 25 to 45 ps, after a free register on the same
  leaf.
- The divider gates, cloned with the rest, now stand as leaf drivers and
  bring the mismatch within 80 ps in v6 and v7. Clusters of 16 (v5) did
  not help.
- The last 2% of clk_core registers formed the tail. A gate whose 14
  registers sat in all eight gathers got repair buffers on a long net and
  reached 729 ps. Splitting such gates by spread (v6) took 125 ps off the
  maximum and moved the whole tree earlier.
- About a third of the insertion lies ahead of the tree's root. The tree
  builder places its root at the centre of the registers, 345 um from the
  west port, and the wire to it got five repeaters (186 ps at SS). Timing and
  routing the clock nets on M6 and M7 (v7) takes 50 ps off every clock.

The setup and hold misses of v4 to v7 are the enable nets of the cloned
gates, which one inverter drove to every copy of a divider gate. The post
hook therefore runs repair_design before repair_timing.

The flow keeps v7. The insertion delay (536 ps mean, 667 ps at most on
clk_core) and the clk_core skew (193 ps, of which 125 ps holds 97% of the
registers) stay misses. A balanced tree from a west port across 690 um cannot
reach every register in much under twice the 345 um run from the port to the
centre, so the 350 ps target needs the planned trunk with unbalanced taps,
which would in turn spread the arrivals along the strip. The fast corner, the
routed parasitics and the repaired netlist were not measured in these
variants.

Scan order after the tree
-------------------------

The first full clock tree step with timing repair found 30,167 hold endpoints
with both corners loaded, and repair began with 10 buffers an iteration:

.. code-block:: text

   [INFO RSZ-0046] Found 30167 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -350.200 | -589030.000 | u_table_unit.u_user_table.u_sram/wd_in[19]

At FF with only that corner loaded, the v7 database had 7,792. Most were
shift paths: the chains were stitched by location at global placement, so a
flop on a free leaf often shifted into a gated flop one gate delay (20 to
45 ps at FF) later, against about 11 ps of hold margin from QN to SI. We
stopped that run. ``flow/scan_order.tcl`` now stitches each chain again after
the tree, by clock arrival, as the specification's Scan section says. On the
v7 database it left 2,227 hold endpoints at FF (worst -76 ps, from -116 ps),
and the floorplan check passed its chain rules on the result (116 buffers
that placement had put on shift paths were removed with the old order).
