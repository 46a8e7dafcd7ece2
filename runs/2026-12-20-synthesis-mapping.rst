Synthesis mapping for 1 GHz
===========================

After the RTL stages of commit 9223651 the remaining setup misses at the first
placement were adders: the worst path through the pilot front end was a chain
of 16 ``MAJx2`` cells, a ripple carry, although synthesis maps ``$lcu`` to a
Kogge-Stone adder. ABC restructures the logic after that map, and the
platform's scripts contain no ``{D}``, so the clock target passed by Yosys
(``-D 1000``) does not reach ABC's mapper.

We synthesized the same RTL three ways and placed each with ``make place`` on
4 or 5 threads, in build folders of their own:

.. list-table:: At SS after placement (WNS and TNS in ps), cells from Yosys's stat
   :header-rows: 1

   * - Mapping
     - Cells
     - Logic cells
     - SLVT
     - WNS after global placement
     - TNS after global placement
     - WNS after detailed placement
   * - platform speed script (ABC_AREA 0)
     - 102,776
     - 95,859
     - 11.5%
     - -110
     - -3,939
     - -112
   * - platform area script (ABC_AREA 1)
     - 119,937
     - 114,401
     - 8.5%
     - -77
     - -383
     - -61
   * - own delay script (``&nf`` with ``{D}`` at 700 and 850 ps)
     - 92,704
     - 87,226
     - 8.7%
     - -144
     - -1,549
     - stopped

The area script, whose ``map -B 0.9`` keeps the faster structures, gave the
best timing for 2% more cell area; its count is further from the planned size,
but well under the limit of 1.5 times 100,000 logic cells. The own delay
script gave the same netlist at 700 and 850 ps, so its target did not reach
the mapper either, and it was dropped. ``flow/config.mk`` now sets
``ABC_AREA = 1``.

With the area script the failing endpoints at detailed placement were five
reorder paths from the channel restart register (-61 ps), the scan chain end
from the LLR output stage to ``scan_out`` (-46 ps, a functional-mode budget
that is now a tenth of the period) and two pilot front end adders (-12 ps).
