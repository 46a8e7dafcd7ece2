Placement of the re-pipelined design
====================================

Three placements of the full design followed the RTL stages of the first
placement's record, all with the platform's area script for synthesis
(``ABC_AREA = 1``) and ``make place`` on 6 threads, about 30 minutes each with
synthesis. Figures are at SS with placement parasitics, ideal clocks, 5%
derates and 3% setup uncertainty, from the flow's detailed placement report.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ps)
     - Failing groups
   * - fc7c5fa
     - area script; functional-mode scan ports at a tenth of the period
     - -17.5
     - -27
     - pilot front end adder (-17.5), reorder restart (-5)
   * - a7412f9
     - 24 scan chains; reorder pop from registered drop marks
     - -69.0
     - -534
     - equalizer P tree (-69, 19 endpoints), packer credit loop (-30)
   * - 4329eaa
     - equalizer z and P reduction over two stages; packer credit from a
       free-beat count
     - -43.9
     - -98
     - pilot front end adder (-44, 2 endpoints), (-24, 2)

The second line shows how much the placement moves between runs: the netlist
changed only in the scan port count and the reorder, and the equalizer's
squared-Hr tree went from passing to -69 ps, because its Booth digit
registers each drive a whole row of the tree. The last run puts that tree
over two stages.

The last placement, the one in the README's picture::

   worst slack max -43.87
   tns max -97.85

Its netlist has 119,772 cells (114,214 without buffers and ties), 31,116
flip-flops and 8.0% SLVT cells. The core is 689.0 x 172.3 um at 39.8%
utilization, with a routability estimate of 1.02 after global placement.

The remaining two endpoints are the pilot front end's 18-bit adders, from the
registered sign-corrected pilots through the record merge. They are within
the 5% of the period that this stage allows, and the adder can take a
register of its own when the pilots are held, as they are for eight cycles.

Not covered here: clock tree, hold repair, routing (see the record of the
stock clock tree and global route).
