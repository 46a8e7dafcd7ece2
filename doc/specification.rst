Attock-USRX specification
=========================

Attock-USRX is the upstream burst receiver of a cable headend. It takes the FFT
bank's output for eight 2K-mode OFDMA channels, estimates each user's channel
from the pilots, equalizes every data subcarrier, gathers each user's minislots
and sends simplified max-log LLRs to the LDPC decoder cluster. The FFT bank
delivers one subcarrier per core cycle, time-interleaved over the channels at
102.4 Msps each (819.2 M subcarriers/s in all), and the block keeps up with
that rate indefinitely. Data is reassembled per OFDMA symbol, not per frame, as
in "Digital Baseband SoC for Mobile WiMAX Terminal Equipment" (section 3.3), so
each channel needs one symbol of buffering and no frame memory.

The block is hardened as one flat level, ``usrx``. Ports, registers and every
ordering rule seen from outside are given in the interface document
(Attock-USRX interface). This document gives the arithmetic, the clocking, the
units and the physical plan.

Sizes and rates
---------------

A symbol has 2048 subcarriers. Eight consecutive subcarriers form a minislot,
so a symbol has 256 minislots, and a minislot is one 256-bit word of the
channel's symbol buffer. Subcarrier ``k`` lies in minislot ``k >> 3`` at
position ``p = k & 7``. Positions 0 and 4 carry pilots, the other six carry
data.

.. list-table:: Rates at the full load
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Subcarriers in
     - 819.2 M/s
     - 8 channels x 102.4 Msps
   * - Core cycles per subcarrier of one channel
     - 9.77
     - 1000 / 102.4
   * - Core cycles per minislot of one channel
     - 78.1
     - 8 x 9.77
   * - Minislots completed, all channels
     - 102.4 M/s (one per 9.77 cycles)
     - 819.2 / 8
   * - Symbol time
     - 20.0 us
     - 2048 / 102.4 Msps
   * - Table operations needed
     - 204.8 M/s
     - one update and one lookup per minislot
   * - Table operations possible
     - 250 M/s
     - one operation per two clk_half cycles
   * - LLR beats needed
     - 204.8 M/s
     - two beats per minislot
   * - LLR beats possible
     - 250 M/s
     - one beat per clk_qtr cycle
   * - Equalizer occupancy
     - 6 of 9.77 cycles
     - six data subcarriers per minislot; pilots never enter the pipeline

The block was planned at about 50,000 cells and ten SRAMs. Its first
synthesis gave about 100,000 cells at eight channels (96,000 without buffers
and ties, 29,000 of them flip-flops) and 90,000 at six, so ``CHANNELS``
stays at 8, which the throughput of 819.2 M subcarriers/s needs. The mapping
that meets 1 GHz gives about 120,000 cells (114,000 without buffers and ties,
31,000 flip-flops), and that is the planned size from here on. The map
registers are about 27,000 of them and the equalizer and demapper, with
eleven pipelined multipliers and the LLR beat queue, about 30,000.

The table port and the LLR bus are both loaded to 82%. Bursts are absorbed by
the operation queue (16 entries) and the LLR beat queue (8 entries), whose
sizes are derived under Units.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Registers
   * - clk_core
     - 1.0 ns
     - port, chip PLL
     - input stage, symbol buffers, maps, pilot front end, operation queue
       write side, reorder, equalizer, demapper, LLR packer, register file
   * - clk_half
     - 2.0 ns
     - divider gates on clk_core
     - pilot estimator, ranging engine, both tables, operation queue read side
   * - clk_qtr
     - 4.0 ns
     - divider gate on clk_core
     - LLR output stage and the LLR port registers
   * - pclk
     - 10.0 ns
     - port, APB
     - APB protocol side only

The divided clocks are made by clock gating. A divider gate is an ICG cell
(``ICGx*_ASAP7_75t_R`` behind the ``usrx_clock_gate`` wrapper) on clk_core
whose enable passes one core pulse in two (clk_half) or in four (clk_qtr). A
divided clock is therefore a branch of the clk_core tree: its rising edges are
clk_core rising edges and its high time is 0.5 ns. Crossings between clk_core
and a divided clock are ordinary synchronous paths, timed by STA with the
generated clocks, and need no synchronizer. They are one core period long in
the worst alignment, so every such crossing leaves a register and enters a
register.

The divider gates are leaf drivers. The RTL has one gate for each group of
divided registers (``u_half_gate_estimator``, ``u_half_gate_estimate_table``,
``u_half_gate_user_table``, ``u_qtr_gate_output`` inside ``u_clocking``), and
the clock tree script hangs each of them from the clk_core tap of its region.
No clock gate is ever put in series with a divider gate: registers with an
enable in a divided domain are not clock gated.

In shift mode ``test_mode`` is 1. It drives the SE pin of every divider gate,
so the gates pass every core pulse and all three core-family clocks equal
clk_core. ``scan_en`` drives the SE pin of every functional clock gate.

Divider phase
~~~~~~~~~~~~~

The phase ``ph(u)`` of core cycle ``u`` is a number from 0 to 3. Cycle ``u``
starts with a clk_half edge when ``ph(u)`` is 0 or 2 and with a clk_qtr edge
when ``ph(u)`` is 0. Normally ``ph(u+1) = (ph(u) + 1) mod 4``. The
``div_phase`` port shows ``ph(u)`` during cycle ``u``.

We number core cycles by the rising edge that starts them. The clocking unit
samples ``div_sync`` at every edge. A rise of ``div_sync`` first sampled at edge
``t`` (sampled 1 at ``t``, 0 at ``t-1``) makes cycle ``t+8`` a phase-0 cycle.
If the running phase already gives ``ph(t+4) = 0``, nothing changes. Otherwise
the phase holds at 3 in cycles ``t+4`` to ``t+7``, so neither divided clock has
an edge there, and ``ph(t+8) = 0``. Cycles up to ``t+3`` keep the running
phase. Every divided period is therefore at least its nominal length, a
``div_sync`` held high counts once, and a rise that asks for the running phase
changes nothing. A second rise starts a new alignment from its own edge. The
running phase includes the hold window of an earlier alignment.

The rule that cycle ``u`` starts with a clk_half edge exactly when ``ph(u)`` is
0 or 2, and with a clk_qtr edge exactly when ``ph(u)`` is 0, holds in every
cycle, so ``div_phase`` tells the LLR bus's clock edges at the boundary.

During reset the divided clocks pulse on every core edge, so that their
registers see the synchronous reset, and ``div_phase`` is 0. With ``t0`` the
edge at which ``core_rst_n`` is first sampled high, the internal reset ends
with cycle ``t0``, the forced pulses end with cycle ``t0+2``, cycle ``t0+3``
has phase 3 and ``t0+4`` is the first phase-0 cycle of normal running. The
divided registers take their last reset edge at ``t0+2`` and their first
functional edge at ``t0+4``, so even the first divided period after reset is a
full one. The ``div_sync`` sample register is cleared by reset, so a
``div_sync`` held high across reset counts as one rise, first sampled at
``t0+2``.

Entry into reset keeps every divided period at its nominal length. When
``core_rst_n`` is first sampled low at ``t1``, the dividers keep the running
phase, and a hold window in progress goes on there, as does the alignment of
a rise first sampled up to ``t1+1``. clk_half takes the reset at its first edge
at or after ``t1+2`` and resets its registers from its next edge, 2 ns later.
The clk_qtr registers are reset at the first phase-0 edge from ``t1+3`` on,
from a clk_core register. The forced pulses start after cycle ``F``, the
second phase-0 cycle at or after ``t1+2``, and ``div_phase`` reads 0 from
``F``. Without an alignment ``F`` is ``t1+8``, ``t1+7``, ``t1+6`` or ``t1+9``
for ``ph(t1)`` = 0, 1, 2 or 3. For example, with ``ph(t1)`` = 3 the clk_half
edges at ``t1+1`` and ``t1+3`` still work, its registers are reset from
``t1+5``, clk_qtr has a working edge at ``t1+1`` and a reset edge at ``t1+5``,
and the forced pulses start with cycle ``t1+10``. A table write and an LLR
output change at reset entry therefore get their full period, and the LLR
outputs change only at phase-0 edges until the forced pulses start.

The divider is built from a two-bit counter ``count`` that runs three cycles
ahead of the gates (``count`` in cycle ``u`` equals ``ph(u+3)``), a decode
register and an enable register for each gate, so that every enable passes the
same two registers. Reset forces the gates open at the enable register, one
register after the decode. The force starts two cycles before ``F``, when
``count`` shows a phase-0 cycle two cycles ahead after a clk_qtr edge has
already taken the reset. A second register of that clk_qtr reset also starts
it, which matters only at power-up, where ``count`` is unknown. ``div_phase``
is ``count`` delayed by three registers, and reads 3 through a hold window
and 0 in the cycles that reset forces.

Two simulations hold the dividers to these rules. The divider phase check
(``make divider-phase``) runs the clocking unit alone, with the kit's ICG
model, through 15 resets and about 200 ``div_sync`` rises: single rises
at every offset, rises inside and just before a hold window, repeated and
random rises, ``div_sync`` held high, held across a reset, rising in the
first cycle after a release, and reset entries at every phase and inside hold
windows. Cycle by cycle it compares ``div_phase`` and the edges of every
divider gate with the reference model's phase, checks that no divided period
is shorter than nominal, including every period around a reset entry that
starts at an edge where the domain's registers still work, and that the
gates of one clock agree, and fails when any of these cases is missing from
the stimulus. It sees no traffic. The bench's ``div_sync`` run aligns the
dividers about ten times, held, repeated and in pulses of one cycle, while
two channels carry traffic, and checks ``div_phase`` against the model in
every cycle and every LLR beat against the model's.

Resets
------

``core_rst_n`` passes through a plain two-stage synchronizer on clk_core
(``usrx_synchronizer``) for both assertion and release, so every reset in the
core family is synchronous and is released at a known edge. The synchronized
reset is registered once more for each divided domain: on clk_half for the
estimator and both tables, and on clk_core for the LLR output, whose reset
reaches its clk_qtr registers over a 1 ns path (section Divider phase gives
the edges). ``core_rst_n`` must stay low for at least 16 core cycles. No register
in the core family has an asynchronous reset, because no ASAP7 scan flop has
one.

``presetn`` resets the APB protocol side through its own two-stage synchronizer
on pclk, for assertion and release alike. It must stay low for at least 4 pclk
cycles.

The map registers, the symbol buffers and both tables are not cleared by
reset. Firmware writes every map word and every user entry that a channel will
use before it arms that channel. The interface document states what each reset
alone does at the ports.

Arithmetic
----------

All arithmetic is on exact integers. ``a >>> n`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat_w(x)`` clamps ``x`` to the range of a
``w``-bit two's complement number, and ``usat16(x)`` clamps to 0..65535.
Register fields hold exactly the widths given, and intermediate results are
kept without loss, so the RTL sizes its datapath for the full range of every
field, including values written over APB.

Pilot front end
~~~~~~~~~~~~~~~

The known pilot value of subcarrier ``k`` is -1 when the parity of
``k & 0x5A3`` is 1, and +1 otherwise. The least-squares estimate of a pilot is
the received value with that sign removed: ``h = Y`` for +1, ``h = -Y`` for -1
(17 bits, since -(-32768) needs one more bit). With ``h0`` and ``h4`` the
estimates at positions 0 and 4 of a minislot:

.. code-block:: text

   meas_i  = (h0_i + h4_i) >>> 5        13 bits, within -2048..2048
   meas_q  = (h0_q + h4_q) >>> 5
   slope_i = (h4_i - h0_i) >>> 5        change over four subcarriers
   slope_q = (h4_q - h0_q) >>> 5

``meas`` is the channel at position 2 in the units of the tables (the received
value divided by 16), and ``slope`` is the change of the channel across four
subcarriers, which a timing offset produces.

Estimate table entry
~~~~~~~~~~~~~~~~~~~~

One 39-bit entry per channel and minislot, at address ``channel * 256 +
minislot``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - est_i
     - channel estimate, signed
   * - 25:13
     - est_q
     - channel estimate, signed
   * - 28:26
     - count
     - user entry: symbols blended this frame, saturating at 7; probe entry:
       probe symbols still to accumulate
   * - 29
     - last
     - this minislot ends its user's run in the symbol
   * - 30
     - select
     - which modulation set of the user applies this frame
   * - 38:31
     - code
     - the frame's map code: a user 0 to 253, 254 probe, 255 unused

Per-user table entry
~~~~~~~~~~~~~~~~~~~~

One 128-bit entry per user, at address ``user``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 12:0
     - slope_i
     - timing slope, signed, blended
   * - 25:13
     - slope_q
     - timing slope, signed, blended
   * - 41:26
     - frequency
     - frequency offset, signed, blended; a rotation of ``frequency / 2^14``
       radians
   * - 57:42
     - power
     - pilot power, unsigned, blended
   * - 73:58
     - noise
     - error power, unsigned, blended; firmware takes the SNR as power / noise
   * - 77:74
     - order_a
     - bits per subcarrier of set A, 1 to 12
   * - 85:78
     - scale_a
     - LLR scale of set A, unsigned
   * - 89:86
     - order_b
     - bits per subcarrier of set B
   * - 97:90
     - scale_b
     - LLR scale of set B
   * - 127:98
     - spare
     - kept as written

Estimator update
~~~~~~~~~~~~~~~~

Each minislot gives one record: channel, minislot, ``meas``, ``slope``, and a
``first`` flag for the frame's first symbol, which also carries the minislot's
code, its ``last`` bit and the user's set select. The update reads the estimate
entry ``E`` and, for a user, the user entry ``U``. ``a`` is the ``est_shift``
setting, ``b`` the ``user_shift`` setting and ``n`` the ``probe_log2`` setting.
The code that applies is the record's code at a first symbol and ``E.code``
otherwise.

User code, first symbol (a plain write, as after reset):

.. code-block:: text

   E.est = meas;  E.count = 1;  E.code, E.last, E.select from the record

User code, later symbols:

.. code-block:: text

   E.est   = E.est + ((meas - E.est) >>> a)          for i and q alike
   E.count = min(E.count + 1, 7)

The user entry is updated in the same operation. ``est_old`` is the estimate
read before this update.

.. code-block:: text

   U.slope = U.slope + ((slope - U.slope) >>> b)
   U.power = U.power + ((usat16((meas_i^2 + meas_q^2) >>> 9) - U.power) >>> b)
   not at a first symbol:
     err   = meas - est_old
     U.noise = U.noise + ((usat16((err_i^2 + err_q^2) >>> 9) - U.noise) >>> b)
     f     = sat16((meas_q * est_old_i - meas_i * est_old_q) >>> 10)
     U.frequency = U.frequency + ((f - U.frequency) >>> b)

Unused code: the entry keeps its estimate. At a first symbol only its code,
last and select fields are written.

Probe code (the ranging engine): ranging starts at a first symbol whose
previous ``E.code`` was not probe, with ``E.est = meas >>> n`` and
``E.count = 2^n - 1``. At every later probe symbol, while ``E.count`` is not
zero, ``E.est = E.est + (meas >>> n)`` and ``E.count`` falls by one. When
``E.count`` is zero the result stands, across frames, until the map gives the
minislot to a user or firmware writes the entry. A first symbol whose previous
code was already probe goes on as a later symbol does. ``n`` is 0 to 3, so 1,
2, 4 or 8 probe symbols are averaged. The user table is not touched. The sum
cannot leave 13 bits from measured values; from an estimate written over APB
it wraps.

At every first symbol the code, last and select fields are written from the
record, whatever the code. The select bit is taken from ORDER_SELECT for every
code, probe and unused included (bits 254 and 255 then), and only a user code
uses it.

Equalizer
~~~~~~~~~

A data subcarrier at position ``p`` of a minislot with estimate ``E`` and user
entry ``U``, received as ``y``, with ``d = p - 2``:

.. code-block:: text

   Hp   = E.est + ((U.slope * d) >>> 2)               interpolation
   Hr_i = sat14(Hp_i - ((Hp_q * U.frequency) >>> 14))  rotation
   Hr_q = sat14(Hp_q + ((Hp_i * U.frequency) >>> 14))
   z_i  = y_i * Hr_i + y_q * Hr_q                      y times conj(Hr)
   z_q  = y_q * Hr_i - y_i * Hr_q
   P    = Hr_i^2 + Hr_q^2

Demapper
~~~~~~~~

The demapper takes ``z`` and ``P`` with the order ``m`` (bits per subcarrier)
and scale ``g`` of the set that the minislot's select bit names. ``m`` is
clamped to 1..12. The I axis carries ``ceil(m/2)`` bits and the Q axis
``floor(m/2)``; each axis is a Gray-coded PAM whose levels, in units of the
pilot, are the odd multiples of ``2^-k`` for ``k`` bits. BPSK is the I axis
with one bit.

.. code-block:: text

   v_I = (z_i * g) >>> 20
   v_Q = (z_q * g) >>> 20
   T   = (P * g) >>> 16
   L[0] = v;   L[j] = (T >>> j) - |L[j-1]|   for 1 <= j < k
   LLR slot s (s < m): axis s & 1 (0 is I), level s >> 1, value clamp(L, -15, 15)
   LLR slot s (s >= m): 0

This is the usual simplified max-log LLR, scaled by ``g |H|^2``, and it equals
the max-log value between the levels nearest each decision boundary. For
example, with 4-PAM levels at +-1 and +-3 and a received value ``y``, the
max-log value of the first bit is ``4y`` for ``|y| <= 2`` and ``8(y - 1)`` for
``y > 2``, while ``L[0]`` is ``4y`` throughout. In ``z`` units a level of
``2^-j`` lies at ``16 P 2^-j``. A subcarrier's twelve slots form a 60-bit lane,
slot ``s`` at bits ``5s+4 .. 5s``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit (module)
     - Clock
     - Job
   * - ``usrx_clocking``
     - clk_core
     - divide counter, div_sync alignment, enable pipelines, divider gates,
       reset synchronizers
   * - ``usrx_input_stage``
     - clk_core
     - FFT port registers, fan-out pipeline along the north row, one
       ``usrx_channel_gather`` per channel
   * - ``usrx_channel_gather``
     - clk_core
     - arming, symbol and frame count, packing eight subcarriers into a word,
       the writer position, the symbol buffer write, and the pilot front end
   * - ``usrx_pilot_front_end``
     - clk_core
     - LS estimates, ``meas`` and ``slope``, map reads at a first symbol, the
       record
   * - ``usrx_symbol_buffer``
     - clk_core
     - wrapper of one ``fakeram7_256x256`` with the writer's priority over the
       reorder's read
   * - ``usrx_map_registers``
     - clk_core
     - 8 x 256 codes in clock-gated flip-flops, one gate per 32-bit word, a
       read port per channel and one for APB
   * - ``usrx_table_unit``
     - both
     - operation arbiter and queue, pilot estimator, ranging engine, both
       tables, lookup result queue
   * - ``usrx_reorder``
     - clk_core
     - follows each channel's writer, issues lookups, reads words through the
       8-way read mux, detects overwrites, sends error descriptors
   * - ``usrx_equalizer``
     - clk_core
     - serializes a word, drops pilots, interpolation, rotation, ``z`` and
       ``P``
   * - ``usrx_demapper``
     - clk_core
     - scaling and the max-log recursion
   * - ``usrx_llr_packer``
     - clk_core
     - lanes into beats, the LLR beat queue and its credits
   * - ``usrx_llr_output``
     - clk_qtr
     - skid buffer and port registers of the LLR bus
   * - ``usrx_apb_slave``
     - pclk
     - APB protocol and the request/acknowledge crossing
   * - ``usrx_register_file``
     - clk_core
     - control and status registers, map and table access windows

Input and writer
~~~~~~~~~~~~~~~~

The FFT port registers sit at the north edge, and a two-stage pipeline carries
the subcarrier east along the row of symbol buffers. Each gather takes the
subcarriers of its channel. An unarmed channel ignores its input. Once armed,
it waits for subcarrier 0, which starts a symbol that is a frame's first
(symbol count 0, symbol index in frame 0). Every later subcarrier 0 starts the
next symbol, and the symbol index wraps after ``K`` symbols. The subcarrier at
position 7 completes the word, which is written to the buffer at address
``k >> 3`` in the same cycle as its record enters the operation queue.

The writer position ``W`` of a channel is the number of words written since
arming, kept as a 24-bit value whose top 16 bits are the symbol count and low
8 bits the minislot. A word at position ``R`` is written when ``R < W`` and is
intact while ``W - R <= 256``. The FFT bank delivers each channel's subcarriers
in order, at most one every eight core cycles, so a channel completes at most
one word in 64 cycles.

At a first symbol the front end reads the codes of minislots ``m`` and ``m+1``
from the map registers, which answer two core cycles after a request, and sets
``last`` when ``m`` is 255 or the two codes differ. A map word has therefore
been read once the first symbol has passed the last of its four minislots. The
codes of minislots ``m`` and ``m+1`` are read shortly after position 0 of
minislot ``m``, so word ``j+1`` is first read during minislot ``4j+3``.

Operation queue and table port schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All table work is one stream of operations: records, lookups from the reorder,
and APB reads and writes of either table. The arbiter on clk_core puts at most
one operation per cycle into a 16-entry queue, records first. An APB operation
that is offered enters in the first core cycle in which no record arrives and 9
or more entries are free, and a lookup in the first such cycle in which no APB
operation is offered either. Every operation pushed in an earlier cycle counts
as queued through the clk_half cycle that begins with the edge at which the
estimator takes it, and no entry counts as free in the first core cycle after
the core reset. Records arrive at most one per cycle (one subcarrier per cycle
enters the block) and at most eight in any 64 cycles, and the queue drains one
operation per four core cycles, so a record always finds room and is never
delayed.

An APB operation waits behind the operations already queued and the records
that arrive before it is admitted, and no lookup can pass it. A lookup enters
under the same admission limit, so the lookups in flight do not raise the
occupancy, and at most eight of the queued operations can have entered under
that limit, whatever their kind. A backlog at the reorder keeps the queue at
the limit, since the reorder offers a lookup whenever an entry frees, so an
access during a catch-up often meets the worst case below. Records
add at most eight in any 64 cycles while the queue drains sixteen, so no more
than 16 operations are ahead of it, or 64 core cycles. The request crossing,
decode, estimator pipeline and response take 16 more core cycles. The pclk
side adds the setup phase, one cycle in which a back-to-back request waits for
the previous acknowledge to clear, and four cycles for the acknowledge to
return as ``apb_pready``. An APB access to either table therefore completes
within 14 pclk cycles (140 ns) of its setup phase at any record traffic, as
long as the divided clocks run.

Seen at the ports, the admission rule places an APB table access among the
records as follows. A minislot's record is taken at the clk_core edge at which
the FFT port takes its last subcarrier (position 7), and it reaches the arbiter
five cycles later. For the access, S is the pclk edge that ends its setup phase
and Q the first clk_core edge after S. When ``apb_psel`` was low at the pclk
edge before S, the operation is offered in cycle Q+5, or in Q+6 when the
request synchronizer resolves one cycle late. A back-to-back access waits one
pclk cycle for the previous acknowledge to clear, and S is then the pclk edge
after the one that ends its setup phase. With g the first clk_core edge after
Q at which no record is taken, and 9 or more entries free, the order is:

.. list-table:: An APB table access among the records
   :header-rows: 1

   * - Record taken at
     - Placed
   * - Q or earlier
     - before the access
   * - Q+1 to g-1, with a record taken at Q too
     - before the access
   * - Q+1 to g-1, with none taken at Q
     - either way
   * - after g
     - after the access

When fewer than 9 entries are free, records taken after Q may be placed either
way until the access enters.

A record placed after a write blends from the written value, and a read
placed before a record returns the entry without that record's update. For
example, with records of one user taken at Q and Q+2 and none at Q+1, g is
Q+1. A write of that user's entry then replaces what the first record left,
and the second record blends from the written value.

The pilot estimator takes one operation per two clk_half cycles, a frame of
slots 0 and 1, from the head of the queue. Each table has one port.

.. list-table:: Port schedule of one operation started in slot 0 of frame k
   :header-rows: 1

   * - clk_half cycle
     - Estimate table port
     - User table port
     - Work
   * - 2k (slot 0)
     - read entry
     - write-back of the previous operation
     - operation taken from the queue
   * - 2k+1 (slot 1)
     - write-back (update operations only)
     - read the user named by the code
     - estimate blend from the read data; products for power, noise and
       frequency registered
   * - 2k+2 (next slot 0)
     - next operation's read
     - write-back
     - user blend from the read data; lookup or APB result sent

Every update writes back in the cycle after its read, and the next read of the
same table is at least one cycle after that write, so an operation always reads
what the previous one wrote. Back-to-back updates of one user or one entry
therefore need no bypass, and none is built: the write-back itself forwards the
result to the next operation. This holds by construction, because the slot
counter allows a read only in slot 0 of the estimate table and slot 1 of the
user table, and a write only in the other slot.

Lookups return, in order, through an 8-entry queue to the reorder: the code,
last bit, estimate, the user's slope and frequency, and the order and scale of
the set that the entry's select bit names. The user fields are those in the
table when the lookup reaches the estimator, so they include every update of
that user that entered the queue before the lookup, and may include later
records of the same symbol. For a probe or unused entry the user fields read 0.
The queue has no back pressure, so it holds as many results as the reorder
allows lookups in flight.

Reorder and overwrite
~~~~~~~~~~~~~~~~~~~~~

The reorder keeps a read position ``R`` per channel, from 0 at arming. A
channel is ready when ``R < W``. The reorder takes ready channels in
round-robin order and issues a lookup of ``(channel, R mod 256)``, with at most
eight lookups in flight. Because a record enters the queue in the same cycle as
its word is written, the lookup always follows the record of its minislot.

A lookup's round trip, from issue to its result at the reorder, averages about
25 core cycles and reaches about 50 when the operation queue is at its
admission limit (eight operations ahead, 32 core cycles, then the estimator's
frame and the result queue). The output takes a user minislot every 8 core
cycles, so a backlog needs seven lookups in flight, and eight drain it at one
beat per clk_qtr cycle at the full input rate.

When the result returns, a minislot whose code is not a user is skipped. For a
user minislot the word is read from the channel's buffer, where the writer has
priority, and the word passes the 8-way read mux in two register stages. The
word is intact if ``W - R <= 256`` in the cycle the read is granted. If it is
not, the data is lost: the reorder moves ``R`` to ``W``, drops the channel's
results still in flight, and sends one error descriptor, which becomes an
``llr_error`` beat carrying the position where output resumes. The same holds
when a channel is found with ``W - R > 256`` at issue. The loss is counted in
LOSS_STATUS and LOSS_COUNT when its descriptor is loaded for hand-over,
because from there it is always sent. A re-arm, or a later loss of the same
channel, drops a descriptor that is still queued, and that loss is then not
counted.

Blocks: each channel has an open flag and the open block's user. A minislot is
the first of a block when no block is open, and closes the block when its last
bit is set. An error descriptor closes an open block, or forms a one-beat block
of its own when none is open.

LLR beats and credits
~~~~~~~~~~~~~~~~~~~~~

A user minislot gives two beats: lanes from positions 1, 2, 3 and 5, then 6 and
7. The packer keeps an 8-beat queue, read by the clk_qtr output stage. The
reorder hands a minislot to the equalizer only when the packer grants a credit
of two beats, and a credit is returned when a beat leaves the queue. With a
pipeline of 25 core cycles from the hand-over to the first beat in the queue,
at most three minislots are in flight at full rate, so eight beats keep the
equalizer busy while the output drains one beat per clk_qtr cycle. When
``llr_ready`` is low the queue fills, credits run out and the reorder stops;
the writers go on, and the slack before a word is overwritten is one symbol (20
us) less the reorder's lag of about two minislots (160 ns).

Physical plan
-------------

Outline
~~~~~~~

The outline is 4:1 with the long edges north (FFT bank) and south (LDPC
decoders). The estimate table, 20.33 um wide and 166.6 um tall, stands upright
in the south band at R0 or MY. ASAP7 is a FinFET process, in which every
device runs in one direction, so no macro is turned a quarter. The core is
therefore at least 172 um tall (the table, its 2 um halos and a row pitch of
margin), and 4:1 then gives about 690 x 172 um. The first synthesis gives the
standard cell area, and the utilization that this outline yields is recorded in
the run records against the 52% target.

Macro placement
~~~~~~~~~~~~~~~

Every clock sink must lie within the reach of the clock tree from the west
edge (see Clock tree below), so the macros and the logic are packed towards
the west end and the east end of the core holds only decap and filler. The
cells and macros fill about 42% of the frozen outline, and packed this way
they take the western 435 um of its 689 um.

.. list-table:: Macro placement, x from the west edge of the core
   :header-rows: 1

   * - Macro
     - x (um)
     - Row
     - Orientation
     - Pin edge faces
   * - symbol buffers 0 and 1
     - 24.0 and 77.3
     - north
     - MY, R0
     - their shared 20 um channel
   * - symbol buffers 2 and 3
     - 114.5 and 167.8
     - north
     - MY, R0
     - their shared 20 um channel
   * - symbol buffers 4 and 5
     - 205.0 and 258.3
     - north
     - MY, R0
     - their shared 20 um channel
   * - symbol buffers 6 and 7
     - 295.5 and 348.8
     - north
     - MY, R0
     - their shared 20 um channel
   * - per-user table
     - 365.3
     - south band
     - MY
     - the estimator column (east)
   * - estimate table
     - 410.0
     - full height
     - R0
     - the estimator column (west)

The west strip (24 um) holds the clocking unit, the reset synchronizers, the
APB slave and the FFT port registers, with the FFT pins on the north edge
above it and the APB, clock, reset and test pins on the west edge. The
south band under the symbol buffer row (86 um deep) runs unbroken from the
west strip to the user table and holds the map registers, the pilot front
ends, the reorder's read-mux pipeline, the equalizer, the demapper and the
LLR output stage, with the LLR pins on the south edge from 240 to 370 um.
The estimate table stands at the east end, because its pins run the whole
height of its west edge and it closes every layer below M5 across the core,
so in the middle it would cut the band in two. The estimator stands in the
full-height column (28 um) between symbol buffer 7 and the table, and the
user table faces the column from the south band. A hard placement blockage
covers the core east of 434 um during global placement and is taken out
before detailed placement, because the detailed placer counts the tap cells
under it as off their rows.

Local density
~~~~~~~~~~~~~

The placeable area west of the blockage is about 43,200 um2, after the
macros and their halos, for about 23,000 um2 of cells once scan, the clock
tree and repair are in, an average of 0.53. No 20 x 20 um window of
placeable area may hold more than 70% cell area after detailed placement,
which keeps every region routable on M2 to M7 and spreads the arithmetic's
supply current. The floorplan check measures the worst window on the placed
and the routed database. The routed block's worst window holds 68.1%, at
the west end among the map registers, once the SRAM clocks are advanced
(see Clock tree); with the SRAMs clocked level with their registers, the
hold cells of their inputs filled the pin channels to 96.6%.

Power grid
~~~~~~~~~~

Signals route on M1 to M7. M8 and M9 carry the power mesh, fed at the block
pins on M9, with followpins on M1 and M2 and the straps and via stacks that
reach them. Each macro's M4 supply pins are joined by a macro grid of M5
straps. Static IR drop is held to 2.5% per rail at the workload's power, with
the SRAMs counted at 3 mW per symbol buffer, 2 mW for the estimate table and
1.5 mW for the user table (estimates).

Clock tree
~~~~~~~~~~

clk_core enters at the middle of the west edge. Its tree has three parts: a
trunk from the port to the centre of the sinks, a balanced distribution from
there built by the tool's tree builder, and one level of leaf drivers below
it, placed by the flow before the tree is built. The tree builder sees only
the leaf drivers' inputs as sinks, so it balances them, and every register
then sits exactly one leaf driver below a balanced point.

Leaf drivers
    Every register belongs to a cluster of at most 16 registers within 20 um
    of half perimeter, cut in halves by location, so the clusters of one
    group differ by a register at most. A gated register's cluster is driven
    by its own copy of the clock gate, a free register's cluster by a leaf
    buffer. Every SRAM has a driver of its own, since its clock pin (25 fF)
    loads a leaf like 50 registers, and the registers of each port interface
    (FFT input, LLR output, APB) form clusters of their own next to their
    pins. Each driver is LVT and sized by its estimated load (0.5 fF a
    register pin, 25 fF an SRAM pin, and 0.2 fF a micron of wire) to the
    cell whose delay comes nearest 45 ps at SS and 22 ps at FF: BUFx4 to
    BUFx12f for leaf buffers, ICGx1 to ICGx8DC for gate copies. The leaf
    slew then stays under 45 ps at TT. The divider gates are clock gates
    like the others, so their copies stand beside the clk_core leaf buffers
    of the same region, and no gate is ever in series with another.

Trunk
    A chain of LVT BUFx16f runs from the clk_core pin along the middle of
    the strip to the centre of the leaf drivers, one every 150 um. The
    specification's port driver (BUFx2) drives every input, the clock pins
    too, so its delay into the first trunk buffer (about 30 ps at SS) counts
    into every arrival.

Distribution
    The tool's tree builder runs on the trunk's last net and the pclk port
    net only, with BUFx8, BUFx12f and BUFx16f in LVT, clock wires on M6 and
    M7 and double width and spacing on the upper half of the levels.

SRAM clocks
    Each SRAM asks about 50 ps of hold on every input in its typical-only
    view (55 ps with the 10% early derate), where a write register's clock
    to output at FF is about 15 ps. Clocked level with their registers, the
    symbol buffers' write pins missed hold by 28 to 42 ps at FF nearly
    everywhere and took five or six hold buffers each in the 20 um pin
    channels. Once the tree is built, each SRAM's leaf driver therefore
    takes its clock from an earlier point of the same tree: the nearest
    ancestor net whose arrival at SS is at least 90 ps ahead of the driver's
    own input, plus the estimated delay of the branch from there, through a
    BUFx12f beside that net's driver. The branch runs north first, then
    east or west, with a repeater of the same kind at least every 100 um.
    Driven by one buffer, the routed branches of 214 um and more lost 76 to
    108 ps to their wires at SS and left the estimate table's divider gate
    at 326 ps of clock slew. A repeated stage of 90 to 100 um costs about
    27 ps at SS, and the estimate is 27 ps a stage plus 0.09 ps a micron.
    On the packed floorplan the SRAM clocks come 80 to 118 ps earlier than
    their leaf drivers' own inputs at SS, at 273 to 320 ps against a mean
    register arrival of 375 ps (placement parasitics). Write setup into
    the SRAMs kept at least 344 ps at SS before the advance, and the read
    paths out of them gain what it takes. The SRAM clock pins count in no
    register skew or insertion figure; the clock report lists their
    arrivals apart.

Hold repair
    Hold is repaired after the tree, in one session a corner, with a 5 ps
    margin. These sessions may use the kit's HB delay cells, which the
    platform's pattern for weak cells bars everywhere else. With the SRAM
    clocks advanced, the two sessions inserted 3,560 cells with the delay
    cells and 5,923 without them (13,886 before the advance), and 3,222
    once the SRAM branches were repeated.

Timing ECO
    The routed block is repaired in place, one corner a session: first any
    SRAM branch still longer than the spacing gets its repeaters, then
    threshold-voltage swaps for hold at FF and for setup and hold at SS,
    then slew, setup (5 ps margin) and hold (5 ps) at SS, then hold at FF,
    each on the routed block's extracted parasitics. The port budgets are
    read on the extracted clock arrivals, because their reference register
    is picked when the SDC is read. Only new and resized cells move, and
    only the nets they touch lose their wires. A last session routes those
    nets again, and once more with the nets of any pin that it left without
    access. The hold margin covers the 4.6 ps by which the ECO's estimate of
    a changed net once fell short of its extracted figure. On the clean
    build of release 1.1 the ECO swapped 311 cells at FF and 62 at SS and
    added 2 slew buffers at SS and 8 hold cells at FF, and routed 20 nets.

The insertion budget follows from a measured trunk segment and the tree's
levels. A chain of LVT clock buffers on M7 at double width, estimated at SS,
costs 43 to 44 ps per 150 um segment (BUFx12f and BUFx16f, 29 ps per 100
um, 42 to 46 ps of slew), and 27 ps per 100 um at 200 um spacing with 63 to
68 ps of slew. M6 runs east and west and costs about 30 ps per 100 um. About
2,000 leaf drivers need three or four levels of distribution with fan-outs
of four to eight.

.. list-table:: Insertion budget on clk_core at SS, farthest sink
   :header-rows: 1

   * - Stage
     - Delay
   * - Port driver (BUFx2) into the first trunk buffer
     - 30 ps
   * - Trunk, port to the centre of the sinks (about 220 um)
     - 90 ps
   * - Three branch levels to the last level (about 300 um with detours)
     - 130 ps
   * - Last distribution level, up to 20 leaf drivers within 50 um
     - 30 ps
   * - Leaf driver
     - 45 ps
   * - Total
     - 325 ps against 350 ps

Each 100 um added to the logic's length adds about 30 ps on the trunk and
30 ps in the branches, so the packed floorplan (435 um) leaves about 25 ps of
margin, and the first floorplan (670 um) could not meet the budget. The
tree built on the packed floorplan reads 400 ps at most at SS with
placement parasitics and 391.7 ps mean, 422.2 ps at most on the routed
block with extracted ones, because the tree builder's branch levels take 55
to 80 ps each where the budget allows about 45, so the budget is not met. The
divided clocks come through the same distribution and a divider gate copy in
place of a leaf buffer, so their insertion equals clk_core's within the few
picoseconds between two leaf drivers, well under their 420 ps budget, and the
root-to-divided mismatch at a crossing is the skew between two leaves of one
region. The tree built on the first floorplan read 566 ps mean and 701 ps at
most, because its clock gates drove up to 32 registers directly (up to
321 ps of slew at TT), and its root stood 345 um from the port behind small
repeaters. The clock report after every tree checks this budget.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan. Flip-flops are swapped for SDFH by a database script after the
floorplan and stitched by location after global placement into 24 chains: chain
0 holds the pclk flops (about 90), chains 1 to 23 the core-family flops (about
31,000, so about 1,350 each). Once the clock tree is built, each chain keeps
its flops and is stitched again in clock arrival order. Flops are grouped by
the net that clocks them, and the groups run from the latest arrival to the
earliest in steps of 4 ps, by location within a step. A shift path then never
captures much later than it launches. At FF, with the scan enable free, this
took the hold misses of one clock tree variant from 7,792 endpoints to 2,227
before repair. No chain ends on a synchronizer's first stage. Functional clock gates are
inferred by synthesis on clk_core registers where an enable covers eight or more
bits, with ``scan_en`` on their SE pins.
