Runs
====

One line per run of the flow. Slack and TNS are at SS in ns, from the flow's
own reports at the stage reached; area is standard cells plus macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, CHANNELS 8 and 6
     - 224ab4d
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 43,019 (8), 35,193 (6)
     - First synthesis and the CHANNELS decision
   * - first placement
     - 224ab4d
     - detailed placement
     - -0.176
     - -14.13
     - -0.017 (ideal clocks)
     - routability 1.03 (no global route)
     - not run
     - 46,499
     - First placement of the full design
