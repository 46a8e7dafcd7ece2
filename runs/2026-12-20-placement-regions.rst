Placement regions by unit
=========================

The first placement left the map registers east of the estimate table and the
equalizer and demapper at the west end, so the LLR lanes crossed the whole
strip. We tried a hook that puts each unit into a region of its own before
global placement, on ``PRE_GLOBAL_PLACE_SKIP_IO_TCL``, so that it runs after
macro placement, taps and the power grid, and before the first
``global_placement``. The run failed, and the hook is not part of the flow.

Synthesis flattens the design, so only flip-flops keep their module path. The
hook labels those by unit and then grows the labels through the netlist, one
wave of neighbours at a time. Each cell takes the unit that most of its
labelled neighbours carry, and nets of more than 16 pins are skipped. The input
stage and the gathers carry a label of their own, which is never fenced. Every
region is sized from its unit's cell area and placed relative to the SRAMs
found by query (the buffer row, the estimate table). The map registers sit at
the west end of the south band, the table unit just west of the estimate
table, and the reorder, equalizer, demapper and LLR packer run east of the
table in flow order. The LLR output stage takes the rest of the band along the
LLR pins. The control region (clocking, APB slave, register file) stands near
the west edge by the clock entry.

What the placer does with regions
---------------------------------

In this OpenROAD, gpl builds one placer for each group of each region and takes
every region's area away from the top level. dpl refuses an ungrouped cell on
any site of a region. Neither reads the region type, and there is no soft
guide, so INCLUSIVE and EXCLUSIVE both behave as a fence in both directions.
The hook therefore declares EXCLUSIVE, and it has to group the combinational
logic as well. A unit whose flip-flops alone were fenced would find its own
logic shut out of its region.

Two more properties came out of the runs below. gpl subtracts the area of
every placement blockage from each region before its utilization check, even
where the blockage lies elsewhere. The four soft blockages over the buffer
channel mouths (974 um2 in all) took the control region to::

   [INFO GPL-0019] Utilization:                   132.126 %
   [ERROR GPL-0301] Utilization 132.126 % exceeds 100%.

Each region is now made larger by that area. gpl also places a group over the
bounding box of its region's boxes. The map region had two boxes of 17,866 um2
together, but the log gave ``Region area: 25093.857 um^2``, and the map
registers were placed over symbol buffers 0 to 3. Every region
is now a single rectangle, and with that gpl reports each region's area equal
to its box.

The runs
--------

Both runs used the netlist of the first placement (the same ``1_synth.odb``),
copied into ``build/regions``. The ORFS targets ``do-place`` (4 threads) and
``do-3_1_place_gp_skip_io`` (2 threads) were called directly, because the make
target ``place`` would have rerun synthesis on the newer RTL. The full run
used the two-box map and table regions. Global placement and resizing
completed, but detailed placement failed::

   [INFO DPL-0034] Detailed placement failed on the following 348 instances:
   [ERROR DPL-0036] Detailed placement failed.

All 348 were buffers that joined no group (188 ``place*`` kept by timing-driven
global placement, and 120 ``wire*`` and 40 ``load_slew*`` from repair).
They were left inside regions, with no legal site outside within the
legalizer's reach of 500 sites and 100 rows. The single-rectangle version was
checked through global placement without IOs only.

Timing is compared after resizing (``3_4_place_resized.odb``), which is the
last stage that both runs reached. Both are read with placement parasitics at
the slow corner, and the figures match the flow's ``3_resizer.rpt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Regions (two-box map and table)
   * - WNS
     - -177.9 ps
     - -1,233.9 ps
   * - TNS
     - -14.68 ns
     - -196.6 ns
   * - Buffers kept by timing-driven global placement (two rounds)
     - 8,022 and 366
     - 9,330 and 1,849
   * - Buffers inserted by repair_design after it
     - 11 (8 slew violations)
     - 972 (570 slew violations)
   * - Routability, final weighted congestion
     - 1.03
     - 1.26
   * - Placement area after global placement (GPL-1014)
     - 20,176 um2 (+5.9%)
     - 23,166 um2 (+21.6%)
   * - Design area and utilization after resizing
     - 46,499 um2, 39%
     - 47,133 um2, 40%
   * - Detailed placement
     - legal
     - DPL-0036, 348 cells

The failing endpoints, grouped by the unit of their start and end register
(``flat`` is a register or gate without a module path):

.. list-table::
   :header-rows: 1

   * - Start to end
     - First placement, endpoints and worst (ps)
     - Regions, endpoints and worst (ps)
   * - flat to flat
     - 28, -38
     - 558, -1,234
   * - register file to flat (response data)
     - 8, -151
     - 47, -1,108
   * - flat to input stage
     - 19, -169
     - 51, -360
   * - flat to table unit
     - none
     - 80, -295
   * - reorder to symbol buffers, table unit and flat
     - none
     - 22, -288
   * - reorder to reorder
     - 5, -89
     - 20, -270
   * - equalizer to equalizer
     - 36, -59
     - 168, -256
   * - input stage to input stage
     - 102, -178
     - 68, -146
   * - demapper to demapper
     - 29, -132
     - 34, -114
   * - flat to map registers
     - none
     - 111, -22

The worst path shows the cause. It runs from ``u_register_file.register_index``
to ``response_read_data[30]`` through 16 buffers, with up to 100 ps of wire
delay between them. The register file's read mux reads registers in every unit, so the
majority vote handed its gates to several regions, and the buffers on the
wires between them were kept outside all regions. Only the input stage's own
paths (the pilot front end among them) and the demapper's improved.

Not done
--------

Regions stay out of the flow until three faults are fixed. First, a cell
whose labelled neighbours carry more than one unit should stay free, so that
shared logic such as the register file's read mux is not split between
regions. Second, every step that adds cells (timing-driven global placement,
``repair_design``, the clock tree, ``repair_timing``) must add them to the
group of the region they stand in before legalization, or keep them out of
regions in some other way. Third, the single-rectangle version needs a full
placement with routability and timing judged against the first placement.
Clock tree, routing and IR drop were not run, and hold was not looked at.
