RTL mends of release 1.1
========================

Four defects of the RTL of release 1.0 were shown at the ports or in
simulation of the RTL (design review rows D1 to D4). Each got a test that
fails on that RTL, then the mend. The released testbench is unchanged: the
new tests are three cases from the model, which run as a second bench of the
same testbench, and new judgements of the divider phase check. All runs
below are RTL simulations (Icarus for the divider phase check, Verilator for
the bench) at commit c005474 and, for "before", with the RTL of commit
bd79863.

Reset entry
-----------

The clocking unit forced every divider gate open from the first core edge
that saw the reset, while half_reset and qtr_reset were registered on the
divided clocks and acted one divided edge later. So at every entry phase a
clk_half edge came 1.0 ns after an edge at which the estimator still worked,
and the table SRAMs captured the write-back launched there. The divider
phase check now judges every period around 14 mid-run reset entries (every
phase, and six inside hold windows) that starts at an edge where the
domain's registers still work:

.. code-block:: text

   FAIL: 63 divider errors, first in cycle 3424: reset entry at phase 3 (t1 = 3421):
   clk_qtr_output edge at t1+3 comes 2.0 ns after the working edge at t1+1, nominal 4.0 ns

The first mend ran the dividers on through entry to the second phase-0
cycle at or after t1+2 and took both divided resets on their own clocks.
It passed the period check, but a scratch run of the clocking unit with a
clk_qtr register standing in for llr_valid, judged by the LLR monitor's
rule (llr_valid low at every decoder edge from the eighth edge of a reset),
failed at entry phases 0, 1 and 3: the LLR output was reset only at the
second decoder edge from t1+2 (up to t1+9), and a beat launched at the last
working edge stayed on the bus. The LLR output now takes its reset from a
clk_core register, at the first decoder edge from t1+3 (t1+3 to t1+6), over
a 1 ns path that timing checks. The same scratch run then passed at every
phase. The reference model's divider phase was changed to the mended entry,
and the case core_reset's expected phases were regenerated (the only change
to a released case file besides the last read of workload, below).

LLR drain under load
--------------------

With four lookups in flight and a four-entry result queue, each lookup at
the full record rate waits behind queued records, and its round trip
exceeds the 32 core cycles that four in flight cover at one user minislot
per 8 core cycles. The case llr_drain runs all eight channels at 819.2 M
subcarriers/s, every minislot a user minislot of order 12, holds llr_ready
low for 19,400 cycles and then 40 of every 250 (16%), and allows no loss
(63,650 cycles). On the released RTL:

.. code-block:: text

   BENCH FAIL unlisted error beat on channel 5 (user 153 first 0, resumes at symbol 1 minislot 194) (fft cycle 35196)

The reorder now keeps eight lookups in flight and the result queue holds
eight (481 flip-flops more, about 1.5% of the block's). A scratch testbench
with llr_ready low for cycles 20,000 to 35,000 at full load counted beats
over the next 6,000 clk_qtr edges:

.. list-table::
   :header-rows: 1

   * - Build
     - Released RTL
     - Mended RTL
   * - 8 channels, beats on the bus
     - 5,530 of 6,000 (92.2%)
     - 6,000 of 6,000
   * - 8 channels, decoders taking 86% of clk_qtr cycles, 2.4 ms
     - 4 losses on every channel, the first at about 0.63 ms
     - no loss
   * - longest APB table access, case apb_latency
     - 11 pclk cycles
     - 11 pclk cycles

The lookup round trip grew from a mean of 20.4 to 24.8 core cycles (longest
44 and 47), and the operation queue sits at its admission limit more often
(occupancy 8 in 3.2% and 5.7% of cycles), but the APB bound of 14 pclk
cycles is unchanged, because a lookup enters under the same limit as an APB
operation.

CHANNEL_STATUS at a symbol's end
--------------------------------

The symbol count came from the gather's own counter, which steps at the next
subcarrier 0, and the minislot from the writer position, which wraps at the
symbol's last word. The case channel_status (one channel, FRAME_LENGTH 1,
one subcarrier every 8 cycles, reads in the gap after each symbol) gives on
the released RTL:

.. code-block:: text

   BENCH FAIL APB line 79, read of 0x0038: 0x00000000, expected 0x00000001

Both fields now come from the writer position. The workload case's last
read of CHANNEL_STATUS[5], after its last symbol, expected the old value
(symbol count 9) and now expects 0x0a.

Loss counted without its error beat
-----------------------------------

The reorder counted a loss found at issue at once and queued its error
descriptor behind the other channels' results, where a re-arm dropped it.
The case rearm_loss makes eight trials of a 21,000-cycle llr_ready stall
with a re-arm of one channel 8 to 69 cycles after llr_ready rises, then
reads LOSS_COUNT and LOSS_STATUS, which the bench compares with the losses
seen on the bus. On the released RTL:

.. code-block:: text

   BENCH FAIL APB line 541, read of 0x0058: 0x00000001, expected 0x00000000 under mask 0x0000ffff (fft cycle 25674)

A loss is now counted when its descriptor is loaded for hand-over, from
where it is always sent. A scratch sweep of the ARM write from 21 to 80
cycles after the rise, each channel in turn, failed 32 of 480 trials (8
channels) and 10 of 360 (6 channels) on the released RTL and none on the
mended one. With eight lookups in flight and the old counting, a second
loss of one channel also dropped its own queued descriptor and counted two
losses against one beat, so the mend of the drain needed this one.

What was run
------------

On the mended RTL: ``signoff run --only lock,design,bench,coverage,mutants``
passed (bench 16 of 16 items on the twelve released cases, coverage 98.7% of
lines and 98.4% of branches, mutants 2 of 2; the three new cases run in the
coverage and mutant runs, where every run must pass with no mutant on), and
the divider phase and four-state reset checks passed. A run of the same
checks with llr_drain failing showed the second bench judged: coverage and
mutants failed on it. Not run on the new cases: gatesim, which runs only
the first bench. rearm_loss hits the defect in its first trial only; the
same trial placed last passes on the released RTL, so the case depends on
exact cycle timing. The six-channel build was run only in the scratch
sweeps.
