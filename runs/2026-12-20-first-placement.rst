First placement of the full design
==================================

``make place`` took the netlist of the first synthesis (commit 224ab4d,
``CHANNELS`` 8) through floorplan, macro and pin placement, the power grid,
the SDFH swap, global placement with scan stitching, repair and detailed
placement, on 6 threads in about 25 minutes (global placement alone 10.6).

The outline came out at 691.2 x 174.4 um for the die and 689.0 x 172.3 um for
the core. Its height is set by the upright estimate table (166.6 um) with its
halos, not by the cell area, so utilization is 39.2% against the 52% target,
with 19,364 um2 of standard cells and 27,136 um2 of macros after repair. The
routability estimate at the end of global placement was 1.03.

Timing at SS with placement parasitics, ideal clocks, 5% derates and 3%
setup uncertainty, from the flow's detailed placement report::

   worst slack max -176.10
   tns max -14128.22

The failing endpoints, grouped by start and end register (own report on
``3_place.odb``):

.. list-table::
   :header-rows: 1

   * - Path group
     - Endpoints
     - Worst (ps)
     - Cause
   * - pilot front end sign to meas and slope registers
     - 105
     - -176
     - sign fold and three-operand add in one cycle
   * - register file select to response data
     - 8
     - -146
     - whole read mux after the decode registers
   * - demapper scale sums to recursion
     - 18
     - -130
     - final add and first recursion level together
   * - equalizer carry-save to z and P
     - 8
     - -94
     - final add feeding saturation in one stage
   * - reorder position compares
     - 5
     - -84
     - 24-bit subtract and compare from the writer position
   * - equalizer rotation to Hr
     - 22
     - -55
     - final add with sat14
   * - map register read mux
     - 27
     - -33
     - AND-OR mux over 64 words in one cycle

Hold shows -16.6 ps with ideal clocks, which hold repair after the clock tree
is to fix.

Fixes: the pilot front end now registers the sign-corrected pilots before
the adders (the pilots are still for at least eight cycles, so this costs no
latency at the record), and the register file, reorder, map registers,
equalizer and demapper get register stages where the table shows. The next
placement judges them.

Not checked in this run: clock tree, routing, IR drop, and the placement of
the map registers, which global placement put east of the estimate table
instead of at the west end under the input fan-out; the west end is nearly
empty (see the picture in the README).
