Scan flush
==========

``scripts/scan_flush.sh`` traces every chain of a database back from its
``scan_out`` port through the SI pins, writes the netlist, and shifts a
pattern through all chains at once in Icarus Verilog with the kit's cell
models (run-time copies for the L and SL flavours), in shift mode:
``test_mode`` and ``scan_en`` high, clk_core and pclk at 100 MHz. Each chain
gets a 64-bit alternating burst and a walking one, offset by two cycles from
chain to chain, and its ``scan_out`` must repeat the input after exactly the
traced length with the chain's inversion parity (SDFHx1 has only QN).

First run, on the placement of the area-script netlist (20 chains, commit
fc7c5fa): PASS in 206 s. The core chains held 1,609 and 1,610 flops, above
the plan's limit of about 1,500, and the floorplan check of a CI dry run
failed on the same count. The design has 24 chains since commit a7412f9.

Second run, on the placement of commit a7412f9 (24 chains)::

   chain 23: 1330 flops, 122 shifts checked on scan_out[23]
   Run time: 192 s
   PASS

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Clock
   * - 0
     - 92
     - pclk
   * - 1 to 23
     - 1,330 each (30,584)
     - clk_core family

No chain mixes clocks, so no lockup latch is needed, and no chain ends on a
synchronizer's first stage. The check was seen to fail on two damaged copies
of a database: with one SI connection moved to skip a flop
(``... is on no scan chain``) and with one flop's SE tied low
(``chain 11: X on scan_out[11] in 115 cycles after the flush``).

Third run, on the placement of commit 4329eaa: PASS in 161 s, 24 chains of
1,348 or 1,349 core flops and the 92-flop pclk chain (31,116 flops in all).

Not covered: capture cycles and ATPG; the check shifts only.
