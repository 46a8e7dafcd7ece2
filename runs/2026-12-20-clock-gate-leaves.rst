Clock tree trial with the divider gates as leaf drivers
=======================================================

This second clock tree trial moves the divider gates towards the structure of
the specification (Physical plan, Clock tree), where each divider gate drives
a cluster of divided registers from the same tap as the clk_core leaf
buffers. ``flow/cts_gate_leaves.tcl`` works on a scratch copy of the placed
database (``3_place.odb``, SHA-1 ``8fee155f``) at the slow corner only. It
takes the ten SRAM clock pins off and clones each divider gate once for every
cluster of its registers. The registers are cut by location into clusters of
27 or 28, and each cluster gets an ICGx1 at its centre with the gate's CLK,
ENA and SE nets. The clones are named ``u_icg_1`` and up after the original,
which keeps the first cluster. Because the SDC names the single gate of each
group, the script declares clk_half and clk_qtr again on every gate of their
group. The tree is then built on the clk_core and pclk roots and the 723
functional clock gates' outputs only (``-clk_nets``), so the divider gates'
outputs get no buffers, with the same root, buffers, wire layer and
``-no_insertion_delay`` as the first trial and sink clusters of up to 24 within
50 um. After the tree each divider gate is moved from the leaf net that the
tree builder gave it to the net that feeds that leaf's buffer. The SRAM step,
legalization and every measurement are the first trial's own lines, which
the script reads from ``flow/cts_trial.tcl``. The run takes 2 minutes on 4
threads. Outputs are in ``build/cts2/gate_leaves/``.

.. code-block:: text

   Divider u_clocking.u_half_gate_estimator.u_icg: 24 gates, 27 to 28 registers each, cluster half-perimeter up to 45.4 um
   Divider u_clocking.u_qtr_gate_output.u_icg: 19 gates, 27 to 28 registers each, cluster half-perimeter up to 48.9 um
   clk_half on 26 gate outputs, clk_qtr on 19
   [INFO CTS-0098] Clock net "clk_core"
   [INFO CTS-0099]  Sinks 3213
   [INFO CTS-0100]  Leaf buffers 136
   [INFO CTS-0102]  Path depth 8 - 8
   Divider gates moved up to the tap: 45 of 45, leaf buffers left without loads: 0
   clk_core/clk_half crossing pairs 2445  mismatch min  -91.1 max  154.6 ps, worst |mismatch|  154.6 ps
   clk_core/clk_qtr crossing pairs 10629  mismatch min  -62.5 max  232.6 ps, worst |mismatch|  232.6 ps

The placed database has changed since the first trial (29,850 clk_core
registers against 27,867), so we ran ``flow/cts_trial.tcl`` again on the same
copy as the reference. The first run of the new script built the tree with
the gates as register sinks and had no step that moves them up, and its
figures are given as well.

.. list-table:: Register clock arrivals at SS (ps)
   :header-rows: 1

   * - Figure
     - First trial, recorded
     - First trial, this placement
     - Gates as sinks
     - Gates at the tap
     - Target
   * - clk_core insertion, min / mean / max
     - 497 / 613 / 769
     - 515 / 618 / 750
     - 514 / 654 / 752
     - 514 / 666 / 777
     - 350
   * - clk_core skew
     - 272
     - 236
     - 238
     - 263
     - 80
   * - clk_half insertion, min / mean / max
     - 664 / 668 / 678
     - 673 / 678 / 685
     - 666 / 694 / 713
     - 624 / 645 / 672
     - 420
   * - clk_qtr insertion, min / mean / max
     - 667 / 673 / 677
     - 676 / 680 / 684
     - 702 / 719 / 764
     - 715 / 727 / 762
     - 420
   * - clk_half and clk_qtr skew
     - 15 and 10
     - 12 and 7
     - 47 and 63
     - 48 and 47
     - 80
   * - Leaf, mean, clk_core / clk_half / clk_qtr
     - 29 / 31 / 33
     - 27 / 31 / 32
     - 29 / 146 / 148
     - 29 / 148 / 162
     - 70
   * - Mismatch, clk_core to clk_half
     - -47 to 172
     - -43 to 165
     - -44 to 196
     - -91 to 155
     - 80
   * - Mismatch, clk_core to clk_qtr
     - 33 to 164
     - 36 to 163
     - 9 to 248
     - -62 to 233
     - 80
   * - Table SRAMs, estimate and user
     - 741 and 791
     - 731 and 739
     - 798 and 798
     - 741 and 724
     -

Nothing moved towards the targets. The divided clocks are still about as late
as before, and the worst mismatch is worse on clk_qtr. The leaf row shows
why. A cloned ICGx1 driving 27 registers (18 fF) takes 173 ps with a 271 ps
slew at its output, where the BUFx12 that feeds it drives 73 fF in 51 ps:

.. code-block:: text

   27   73.0   93.3   50.6  506.9 ^ clkbuf_4_1_0_clk_core/Y (BUFx12_ASAP7_75t_L)
   27   17.9  270.9  172.9  679.8 ^ u_clocking.u_half_gate_estimator.u_icg_5/GCLK (ICGx1_ASAP7_75t_R)

So the gate's own delay decides the mismatch. The tree builder balances a
divider gate's CLK pin as one more register, so with the gates as sinks every
divided register comes a whole gate delay (about 150 ps) after the clk_core
registers of the same leaf. Moving the gate up to the tap only takes a leaf
buffer (about 30 ps) out of its path, so about 120 ps remain, and the tap
nets that now carry the gates slowed clk_core by 12 ps on average and 26 ps
at the maximum. The specification's 70 ps for a leaf buffer or divider gate
and its wire cannot be met by an ICGx1 with 28 registers. A divided leaf
matches a core leaf within a few ps only if the gate is about as strong as a
leaf buffer (the library has ICGx2 to ICGx8DC) or drives far fewer registers.
The remaining spread of the mismatch comes from clk_core's own skew of 240 to
260 ps, which this trial did not touch.

We also tried moving each gate up the buffer chain to the level where its
clock pin plus its own delay came nearest the core registers of the leaf it
had been given. That made it worse (clk_half skew 232 ps, mismatch -234 to
146 ps), since the crossing partners are not on that leaf, and the script does
not keep it.

Not checked: the fast corner, routed parasitics, setup and hold after the
tree, and the enable paths of the 43 gates, which one ENA net per group now
drives. The clock slew at the clones' outputs (up to 271 ps at SS) was not
compared with the limits. The sink clusters of up to 24 differ from the first
trial's, where the tool chose 10 within 50 um (537 leaf buffers against 136),
so clk_core's tree is not quite the same build. The port segment still holds
four SLVT buffers from placement (226 ps against a budget of 40). Legality
was left to ``detailed_placement`` (largest move 19.2 um) without
``check_placement``. The SDC still names one gate per group, so it must match
``u_icg*`` before the clones can go into the flow.
