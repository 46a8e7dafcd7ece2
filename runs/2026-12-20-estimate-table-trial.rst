Routing and power trial of the estimate table
=============================================

The estimate table (``u_table_unit.u_estimate_table.u_sram``,
fakeram7_2048x39) stands upright at R0 in the south band, at (335.61, 3.26) to
(355.94, 169.86) um, with its 92 signal pins on the west edge on M4, facing the
estimator. We routed that macro's nets alone on a scratch copy of the full
placed database (``3_place.odb``, SHA-1 ``dd2e3c1a``) with
``flow/route_trial.tcl``. The script keeps the 92 signal nets that touch the
table and destroys the other 109,665 signal nets with odb, so the cells' pins
remain only as obstructions, while the supply nets and their grid stay. It
then reads the platform's ``setRC.tcl`` and ``fastroute.tcl`` with the flow's
layers (M2 to M7 for signals), and runs ``pin_access``, ``global_route`` and
``detailed_route`` with the flow's arguments. Before any net is removed, it
runs ``check_power_grid`` on VDD and VSS of the database as placed. The run
takes 7 minutes on 4 threads, more than half of it in the grid check. Outputs
are in ``build/trials/route/``.

The pins can be reached. Every macro pin has an access point, though only a
planar one on M4 from the west, and the router finishes clean:

.. code-block:: text

   #macroGenAp            = 92
   #macroValidPlanarAp    = 92
   #macroValidViaAp       = 0
   #macroNoAp             = 0
   Total         14866261         17484            0.12%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 0.

The macro grid connects. Both supplies pass on the unmodified database:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

.. list-table:: Estimate table nets, routed alone
   :header-rows: 1

   * - Figure
     - Result
   * - Signal nets, pins on them
     - 92 nets, 337 pins (92 on the macro)
   * - Pins without an access point
     - 0 (macro and cells)
   * - Global route overflow
     - 0 (0.12% of capacity used)
   * - Global route wire length
     - 10,236 um
   * - Violations after the first pass, and at the end
     - 12, then 0
   * - Detailed route wire length, vias
     - 9,989 um, 1,050
   * - Wire length by layer, M2 / M3 / M4 / M5 / M6
     - 2,761 / 2,317 / 3,875 / 517 / 518 um
   * - check_power_grid, VDD and VSS
     - connected, connected

For the table's own nets, this settles the layout risk of the upright table
at R0 on the 172 um core (design review rows R10 and C5).

A first run counted access points from odb (``getPrefAccessPoints``) and
reported all 92 macro pins without one, while the router reached every one of
them. odb evidently holds no preferred access point for a block's pins, so
the script now takes the counts from ``pin_access``'s own report.

Not checked: the table's nets were routed without the rest of the design, so
the congestion that the other 109,665 nets bring to the pin edge and the
estimator beside it is not in these figures. Only planar access on M4 exists,
so the M4 tracks west of the pin edge carry every one of the 92 nets, and the
full route is what will show whether that holds. ``check_power_grid`` checks
connectivity only, and static IR drop was not run. No DRC deck beyond the
router's own check was run on this wiring.
