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

Later runs
----------

The specification now bounds an APB table access at 14 pclk cycles under
full record traffic and states the cycle in which the operation queue
admits an offered lookup or APB operation (Operation queue and table port
schedule). The bench times every table access in a new run,
``apb_latency``, and a copy of the RTL that admits APB operations only into
an empty queue fails it. The admission mutant does not: a cycle-by-cycle
model of the queue gives a worst wait of 64 core cycles for both the design
and the mutant, and the bench measured 11 pclk cycles on both. An assertion
on the queue's admission rule failed five of the twelve runs on the mutant
copy, but it watches signals inside the design, which the sign-off design
check forbids and the mutants check's build of the RTL renames, so it is
not part of the bench. ``signoff run signoff/usrx.toml --only mutants -j 4``
on the working tree of commit dcc6aeb passed both bars in 512 s (30 of 30
and 19 of 20); the one survivor is still mutant 103, this one. A test
through the ports would need an APB write of an estimate entry between two
first-symbol records, with the order at the ports specified, which the
interface document does not yet do.
