First synthesis and the CHANNELS decision
=========================================

The full RTL was synthesized by ``make synth`` (own script ``flow/synth.tcl``,
ASAP7 SS libraries in LVT, RVT and SLVT, clock gates inferred on clk_core
registers only) at ``CHANNELS`` 8 and, in a separate build folder with
``VERILOG_TOP_PARAMS="CHANNELS 6"``, at 6. The counts come from Yosys's
``stat`` report of each run (``reports/asap7/usrx/base/synth_stat.txt``) on the
RTL of commit 224ab4d; 8 channels ran in 3 minutes 5 seconds.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Logic cells (no buffers or ties)
     - Flip-flops
     - Clock gates
     - Standard cell area
     - SRAMs
   * - 8
     - 102,501
     - 95,584
     - 29,133
     - 720
     - 15,884 um2
     - 10
   * - 6
     - 89,966
     - 83,791
     - 23,977
     - 565
     - 13,643 um2
     - 8

Both counts are far from the planned 50,000. The map registers alone are
about 27,000 cells at 8 channels (16,384 flip-flops, 512 gates and their
AND-OR read muxes), close to the plan's estimate; the rest of the design is
where the plan was low. The equalizer and demapper hold eleven multipliers at
1 GHz (each split into a carry-save stage and a final add), about 30,000
cells with the LLR beat queue, and the table unit about 15,000.

Decision: ``CHANNELS`` stays at 8. Six channels would bring the count only
12% nearer the plan, still 1.8 times it, and would carry 614.4 M
subcarriers/s against the specification's 819 M (the throughput goal needs
eight channels at 102.4 Msps). The planned size in the documents is corrected
to about 100,000 cells. The specification's ceiling (``cells = 100000``, with
the size check allowing 1.5 times that in logic cells) holds.

The SLVT share of the synthesized netlist is 12.3% of cells (12,653), against
the 32% limit.
