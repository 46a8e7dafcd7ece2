Attock-USRX interface
=====================

This document gives what is seen at the ports and registers of ``usrx``, fully
enough to verify the block from. The arithmetic and the clocking are in the
specification (Attock-USRX specification); this document refers to them by
section.

Ports
-----

The top module has one parameter, ``CHANNELS`` (default 8, accepted 6 to 8).
Channels at or above ``CHANNELS`` do not exist: their input is ignored and
their registers answer with ``apb_pslverr``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - clk_core
     - in
     - 1
     - 
     - west
     - 1.0 GHz core clock
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - core reset, active low, at least 16 core cycles
   * - div_sync
     - in
     - 1
     - clk_core
     - west
     - divider alignment, taken on its rising edge
   * - div_phase
     - out
     - 2
     - clk_core
     - west
     - phase of the current core cycle
   * - fft_valid
     - in
     - 1
     - clk_core
     - north
     - a subcarrier is present
   * - fft_i, fft_q
     - in
     - 16 each
     - clk_core
     - north
     - received value, signed
   * - fft_channel
     - in
     - 3
     - clk_core
     - north
     - channel
   * - fft_subcarrier
     - in
     - 11
     - clk_core
     - north
     - subcarrier index 0 to 2047
   * - llr_valid
     - out
     - 1
     - clk_qtr
     - south
     - a beat is present
   * - llr_ready
     - in
     - 1
     - clk_qtr
     - south
     - the decoders take the beat
   * - llr_data
     - out
     - 240
     - clk_qtr
     - south
     - four 60-bit lanes
   * - llr_user
     - out
     - 8
     - clk_qtr
     - south
     - the block's user
   * - llr_channel
     - out
     - 3
     - clk_qtr
     - south
     - the block's channel
   * - llr_first, llr_last
     - out
     - 1 each
     - clk_qtr
     - south
     - first and last beat of a block
   * - llr_error
     - out
     - 1
     - clk_qtr
     - south
     - data of this channel was lost before this beat
   * - llr_lanes
     - out
     - 3
     - clk_qtr
     - south
     - number of valid lanes, 0 to 4
   * - pclk
     - in
     - 1
     - 
     - west
     - 100 MHz APB clock, asynchronous to clk_core. It may stop between APB
       transfers while the core runs on.
   * - presetn
     - in
     - 1
     - async
     - west
     - APB reset, active low, at least 4 pclk cycles
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - pclk
     - west
     - APB controls
   * - apb_paddr
     - in
     - 16
     - pclk
     - west
     - byte address, bits 1:0 ignored
   * - apb_pwdata
     - in
     - 32
     - pclk
     - west
     - write data
   * - apb_prdata
     - out
     - 32
     - pclk
     - west
     - read data
   * - apb_pready, apb_pslverr
     - out
     - 1 each
     - pclk
     - west
     - APB completion and error
   * - test_mode
     - in
     - 1
     - static
     - west
     - 1 in scan modes: every divider gate open
   * - scan_en
     - in
     - 1
     - static
     - west
     - 1 while shifting
   * - scan_in, scan_out
     - in, out
     - 24 each
     - clk_core, pclk
     - west
     - scan chains; chain 0 is the pclk chain

The scan ports are in the RTL so that the RTL and the abstract agree. Until
the chains are stitched, ``scan_out`` is driven low and ``scan_in`` is unread.

FFT input
---------

A subcarrier is taken at a clk_core edge with ``fft_valid`` high. Each channel
delivers its subcarriers in order 0 to 2047, at most one every eight core
cycles; the eight channels are interleaved. The FFT port has no ready: the
block takes one subcarrier in every cycle.

LLR bus
-------

The LLR bus is a valid/ready stream on clk_qtr rising edges. At the boundary
these are the clk_core rising edges that start a cycle in which ``div_phase``
reads 0 (specification, section Divider phase). A beat moves at
an edge where ``llr_valid`` and ``llr_ready`` are both high. While ``llr_valid``
is high and ``llr_ready`` low, every LLR output holds its value. The block
never lowers ``llr_valid`` before the beat has moved.

Beats of a data minislot
~~~~~~~~~~~~~~~~~~~~~~~~

Each user minislot gives two beats of its channel, in order.

.. list-table::
   :header-rows: 1

   * - Beat
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - llr_lanes
   * - first
     - position 1
     - position 2
     - position 3
     - position 5
     - 4
   * - second
     - position 6
     - position 7
     - zero
     - zero
     - 2

Lane ``l`` is ``llr_data[60l+59 : 60l]``, and slot ``s`` of a lane is its bits
``5s+4 .. 5s``, a signed LLR from -15 to 15 computed as in the specification
(section Demapper). ``llr_user`` is the minislot's user and ``llr_channel`` its
channel. ``llr_first`` is set on the first beat of the first minislot of a
block, and ``llr_last`` on the second beat of the last one. ``llr_error`` is 0.

Blocks
~~~~~~

A block is one user's run of consecutive minislots in one channel's symbol. A
run ends at minislot 255, or where the next minislot's code in the frame's map
differs (unused and probe minislots end a run and send nothing). A user whose
minislots are split within a symbol gets one block per run. Within a channel,
blocks and their beats come in minislot order, symbol after symbol. Beats of
different channels interleave in any order.

Error beats
~~~~~~~~~~~

When words of a channel are overwritten before they are read, the block sends
an error beat for that channel after the loss, whether or not a block is
open:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - llr_error
     - 1
   * - llr_last
     - 1
   * - llr_first
     - 1 when no block of the channel was open, else 0 (the beat closes it)
   * - llr_user
     - the open block's user, or 255 when none was open
   * - llr_channel
     - the channel
   * - llr_lanes
     - 0
   * - llr_data[7:0]
     - the minislot at which output of the channel resumes
   * - llr_data[23:8]
     - the symbol count at which output resumes
   * - llr_data[239:24]
     - 0

Output resumes at the writer's position at the moment of the loss: the first
minislot sent after the error beat is the first user minislot at or after that
position. Every minislot between the last one sent and the resume position is
lost. Each loss whose error beat is sent sets the channel's bit in LOSS_STATUS
and adds one to its LOSS_COUNT. When the channel is re-armed before that beat
is sent, the loss is dropped with the unread words and is not counted, and the
re-arm's beat closes any open block. Two losses of one channel that meet
before the first one's beat is sent give one beat, with the later resume
position, and count once.

Registers
---------

APB accesses complete after a few pclk cycles, with ``apb_pready`` low until
then. An access to the estimate or user table waits in the operation queue,
and its time from the setup phase to ``apb_pready`` is bounded in the
specification (section Operation queue and table port schedule). An address
that is not listed, or that names a channel at or above ``CHANNELS``,
completes with ``apb_pslverr``, and a write there changes nothing. A write to a
read-only register completes without ``apb_pslverr`` and changes nothing. Every
register is on the core side: while the core is in reset, every access
completes with ``apb_pslverr`` and a write changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x55535258
     - block identifier
   * - 0x0004
     - CONTROL
     - RW
     - 0x00000232
     - [2:0] est_shift, [6:4] user_shift, [9:8] probe_log2
   * - 0x0008
     - ARM
     - RW
     - 0
     - write: bit c arms channel c, bit c+8 disarms it (arming wins);
       read: [7:0] armed
   * - 0x000C
     - LOSS_STATUS
     - W1C
     - 0
     - [7:0] sticky loss bit per channel; writing 1 also clears LOSS_COUNT
   * - 0x0010 + 4c
     - FRAME_LENGTH[c]
     - RW
     - 0
     - [7:0] frame length K minus 1. A write while the channel is armed
       applies from the next subcarrier 0, where an index at or above the new
       K - 1 wraps to 0.
   * - 0x0030 + 4c
     - CHANNEL_STATUS[c]
     - RO
     - 0
     - [15:0] symbol count, [23:16] writer minislot, [31:24] symbol index in
       frame. Between a symbol's last word and the next subcarrier 0 the
       symbol index still names the symbol just completed. A disarmed channel
       keeps its last value until it is armed again.
   * - 0x0050 + 4c
     - LOSS_COUNT[c]
     - RO
     - 0
     - [15:0] losses, saturating
   * - 0x0080 + 4w
     - ORDER_SELECT[w], w 0..7
     - RW
     - 0
     - bit j selects set B for user 32w + j
   * - 0x1000 + 0x100 * c + 4j
     - MAP[c][j], j 0..63
     - RW
     - none
     - code of minislot 4j+b in bits [8b+7:8b]
   * - 0x4000 + 8e
     - EST_LOW[e], e 0..2047
     - RW
     - none
     - estimate entry bits [31:0]
   * - 0x4004 + 8e
     - EST_HIGH[e]
     - RW
     - none
     - [6:0] estimate entry bits [38:32]
   * - 0x8000 + 16u + 4w
     - USER[u][w], w 0..3
     - RW
     - none
     - user entry bits [32w+31 : 32w]

CONTROL takes effect in the estimator within two clk_half cycles, whatever is
still queued, so firmware changes it only while every channel is disarmed and
the LLR bus is idle. A write to EST_LOW, EST_HIGH or USER returns, on a read of
the same address, the merged entry; APB table accesses take effect in queue
order with the records (section Where requests meet). The clk_core cycles at
the ports that set this order are given in the specification (section
Operation queue and table port schedule). Entry ``e`` of the
estimate table is ``channel * 256 + minislot``. The fields
of both tables are given in the specification (sections Estimate table entry
and Per-user table entry). Unused register bits read 0 and ignore writes.

Channel operation
-----------------

After core reset every channel is disarmed. Firmware writes FRAME_LENGTH, the
map words, ORDER_SELECT and every user entry that the channel will use, then
arms the channel. The channel then discards input until the next subcarrier 0,
which starts a frame's first symbol with symbol count 0. Arming an armed
channel starts it again in the same way, which lets firmware align the frame
count with the headend's frames at any time. Disarming stops the writer; words
already written are still sent.

When a channel is armed or re-armed, its unread words are dropped and its
reorder position set to the new writer's start. If a block of that channel was
open, it is closed by an error beat whose resume position is symbol 0,
minislot 0. Arming is not counted as a loss, and neither is a loss whose
error beat has not been sent when the channel is re-armed. A minislot completed within five
core cycles before an arm or disarm takes effect may or may not update its
table entries and be sent.

Map words hold the next frame's map. At a frame's first symbol each minislot's
code is copied into its estimate entry, and that entry is the active map for
the frame. Firmware may rewrite a map word once the current frame's first
symbol has passed all four of its minislots, which CHANNEL_STATUS shows: the
writer minislot has moved past them while the symbol index in frame is 0, or
the symbol index is not 0.

The modulation set of a user for a frame is the one ORDER_SELECT names at the
frame's first symbol, copied with the code into each minislot's entry. Firmware
changes a user's order at a frame boundary by writing the unused set of the
user entry and flipping the user's ORDER_SELECT bit during the frame before.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two table operations on one entry, any kinds
     - They take effect in the order they entered the operation queue; each
       reads what the earlier one wrote
   * - Estimator update and APB write of the same table entry
     - Both take effect; the APB write replaces only its 32-bit word, and the
       update blends from, or is merged into, the value the earlier one left
   * - Estimator update and APB read of the same entry
     - The read returns the value before or after the update, by queue order
   * - Reorder lookup and the update of its minislot in the same symbol
     - The lookup always sees the update, because the record enters the queue
       with its word
   * - APB map write and the first-symbol read of the same code
     - A write that completes before the front end reads the code is copied;
       a write after it applies to the next frame. Firmware keeps the rule
       above so that the order never matters
   * - Writer and reorder on one symbol buffer
     - The writer always wins the port; the reorder's read waits one cycle
   * - Word overwritten before it is read
     - Loss, error beat, LOSS_STATUS and LOSS_COUNT as above
   * - Arm and disarm of one channel in one write
     - Arming wins
   * - Re-arm and a loss of that channel whose error beat is not yet sent
     - The re-arm wins: the loss is not counted, and the re-arm's beat closes
       the block
   * - LOSS_STATUS write-1-to-clear and a new loss of that channel
     - The loss wins: the bit stays set and LOSS_COUNT is 1
   * - ``div_sync`` rise during an alignment
     - A new alignment from its own edge (specification, section Divider
       phase). Rises two or three core cycles apart hold the divided clocks
       without a break. Rises four to seven apart leave a phase-0 cycle at
       t+8 of each rise (for example, rises at t and t+5 give phase 0 at t+8
       and hold t+9 to t+12). The operation queue drains slowly or not at all
       during a train of either kind, so while a channel is armed the train's
       last hold must end before the armed channels have completed seven
       minislots from the start of its first hold (78 core cycles at the full
       rate of eight channels). A longer train can overflow the queue

Resets alone
------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``core_rst_n`` alone
     - Every clk_core register is reset at the second core edge after the pin
       is first sampled low, every clk_half register at the fourth or fifth
       and the LLR output at the third to sixth, each at a nominal edge of its
       clock and later while a ``div_sync`` hold window is in progress:
       channels disarmed, positions and counts 0,
       queues empty, settings at their reset values, ``llr_valid`` low. A beat
       held on the LLR bus is dropped. Maps, buffers and tables keep their
       contents. FFT input is ignored until a channel is armed. APB accesses
       complete with ``apb_pslverr`` while the core is in reset, and one that
       was waiting for the core completes with ``apb_pslverr`` too. The core's
       in-reset flag reaches the pclk side through a two-stage synchronizer,
       so an access whose setup phase ends at one of the first three pclk
       edges after ``core_rst_n`` is first sampled high may still complete
       with ``apb_pslverr``. When an access was waiting for the core as the
       reset began, the flag also waits for its request to fall, and the bound
       is four pclk edges. The pclk side is not reset.
   * - ``presetn`` alone
     - The APB protocol side is reset: ``apb_pready`` and ``apb_pslverr`` low.
       A write whose request the core side had already taken (about three
       core cycles after the request's synchronizer sees it) is completed
       there; its response is dropped. The core side and its registers are
       not affected.
