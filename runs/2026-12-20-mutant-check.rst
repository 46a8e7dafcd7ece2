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

The specification now gives that order at the ports (Operation queue and
table port schedule). With S the pclk edge that ends the setup phase of a
table access and Q the first clk_core edge after it, records whose last
subcarrier is taken at Q, or in an unbroken run of edges from Q, come
before the access, and records taken after the first edge without one come
after it. The design offers the access in cycle Q+5 and queues a record
five cycles after its edge. The mutant admits nothing in the cycle after a
push, so with records taken at Q and Q+2 it puts the access after both.
The bench already has the twelve runs that the design check allows, so
``apb_latency`` carries the test. After its full-rate symbols it places 32
exact accesses to a user entry against records at the edges of the rule,
eight patterns each at all four divider phases, and reads the entry back.
Such a case starts fft cycle 0 at the first core edge after a pclk edge.
The other runs keep their start, because in ``core_reset`` the strict read
after the first access past the core reset passes only at its present pclk
phase (the specification does not bound how long the pclk side still sees
the core in reset). A scratch bench outside the repository, which looks
inside the design, swept random patterns of up to eight records around 400
to 800 accesses per run, at pclk offsets of 0.02 to 3.98 ns after a core
edge. The RTL met the rule every time, a copy whose request synchronizer
takes one more cycle (as a late resolution would) never broke it, and the
mutant broke it for 5 to 9% of the records checked.

On a hand-made copy of the RTL with the mutant, ``apb_latency`` fails at its
first trial, whose read-back shows the written word without the blend of
the record taken at Q+2::

   BENCH FAIL APB line 782, read of 0x8844: 0x66645000, expected 0x5a1a6400
   under mask 0xffffffff (fft cycle 62234)
   APB table accesses timed: 245, longest 11 pclk cycles, limit 14

Run to the end it fails 24 of the 32 trials. The eight it passes are the two
patterns in which the records after Q leave a gap of two edges or start at
Q+2, where the rule gives the mutant the same order. A copy whose
synchronizer takes the request one cycle early fails 29. The sign-off runs
were made on commit 5218382 with uncommitted bench changes::

   nice -n 10 signoff run signoff/usrx.toml --only design,bench -j 2 --out /tmp/c7/signoff_bench
   nice -n 10 signoff run signoff/usrx.toml --only mutants -j 3 --out /tmp/c7/signoff_mutants

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - Commit 5218382 with uncommitted bench changes
   * - design
     - pass, 14 of 14, 24 s (commit 5218382)
     - pass, 14 of 14, 21 s
   * - bench
     - pass, 16 of 16, 58 s, 16.9 s of RTL simulation (commit 5218382)
     - pass, 16 of 16, 55 s, 15.3 s of RTL simulation
   * - mutants
     - 30 of 30 and 19 of 20 in 512 s, mutant 103 survives (commit dcc6aeb)
     - 30 of 30 and 20 of 20 in 533 s, mutant 103 caught by ``apb_latency``
