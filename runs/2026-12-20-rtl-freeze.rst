RTL freeze
==========

The RTL is frozen at its state of commit 4329eaa, the last commit that
changed ``rtl/``. The first full pass (record "First full pass to GDS")
called for changes to the flow, the constraints, the scan order and the
sign-off configuration, but none to the RTL: setup was met after the tree
within 0.1 ps at SS with placement parasitics, equiv and rtl passed on the
netlist after global route, and the bench passed on that netlist from random
starts. From now on an RTL change needs a reason from a
report, a review or a failing test, and its commit names that reason.

The outline is fixed with the RTL:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 691.20 x 174.42 um, origin at (0, 0)
   * - Core
     - 689.04 x 172.26 um, from (1.08, 1.08) to (690.12, 173.34)
   * - Aspect
     - 4.0 to 1, long edges north and south
   * - Utilization at placement
     - 39.8% (20,084 um2 of cells and 27,135 um2 of macros)

The 52% starting utilization would give a core of about 138 um height at
4:1. The estimate table stands upright at 166.6 um, since ASAP7 allows no
quarter turn, so the height is set by the table and its halos instead, and
the utilization stays a listed miss (signoff/pending, utilization). The
figures are those of the floorplan check on the placement of this session's
build (3_place.odb of commit a0c16dc, the same RTL).
