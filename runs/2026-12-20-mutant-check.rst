Mutant check
============

``signoff run signoff/usrx.toml --only mutants -j 6`` on the RTL of commit
a3d2dd6 stopped before drawing any mutant::

   ERROR mutants      0 of 1 items passed, 39 s
   error run: with no mutant on, run test=apb_reset of usrx_tb does not pass
   on the RTL as Yosys reads it: BENCH FAIL APB line 148, read of 0x0090:
   0x00000000, expected 0xa5a5a5a5

The same run passes in Verilator on the RTL itself. We rebuilt the bench on
the RTL as read by the check's own Yosys script, with names kept, and traced
the APB write: the register file decoded ORDER_SELECT and raised its write
enable, but ``order_select`` never changed. Yosys had turned the write
through a variable part-select (``order_select[register_index*32 +: 32]``)
into a mask built from a 32-bit constant shifted by the index, which was zero
for every word but word 0. The synthesized netlist would have carried the
same fault. Each word now has its own constant slice, written under an index
compare, and all eleven runs pass on the RTL as Yosys reads it.

The second run (commit a46a5fe, 334 s) passed both items with six survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survived
     - Test added
   * - register file, ``offset <= 27`` stuck at 1
     - no case read the unlisted addresses 0x70 to 0x7C
     - apb_tables reads them and expects apb_pslverr
   * - two gathers, bit 3 of the symbol index in frame stuck at 0
     - no frame longer than eight symbols
     - workload gives channels 0 and 5 a nine-symbol frame with a new map
       in the second frame
   * - pilot front end, map read request stuck at 1
     - no case read map words back over APB
     - workload reads two map words of every channel
   * - register file, capture stuck at 1 for the write data
     - needs a new request while the core still holds the old one, which
       only presetn alone can make
     - apb_reset holds the queue full so a table write waits, cuts it with
       presetn and writes another register at once
   * - operation queue, ``occupancy <= 6`` stuck at 0
     - delays the admission of a lookup or APB operation by one cycle after
       a push; throughput and data do not change
     - none: no port shows a one-cycle admission delay, and the
       specification gives no latency bound to test against

Each new test was seen to fail on a hand-made copy of the RTL with its
mutant. The queue admission mutant stays a survivor; the check's bars allow
for it.
