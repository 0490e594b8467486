=====================
Balakar-SDD interface
=====================

The block takes equalized PAM4 symbols from four lane ports on the west edge,
each on its own lane clock, and delivers bit LLRs on a 256-bit bus on the east
edge in the core clock domain. A register ring on the south edge carries
configuration and status. The reasons behind the numbers below are in the
*Balakar-SDD specification*.


Ports of ``sdd_top``
====================

*N* stands for lanes 0 to 3. Lane 0 is the southmost.

.. list-table::
   :header-rows: 1
   :widths: 19 5 6 9 36 25

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Reset behaviour
   * - ``lane_clkN``
     - in
     - 1
     -
     - lane clock, 933.84 MHz (988.77 MHz at speed grade 2), forwarded with
       the lane's data
     -
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane reset, active low
     -
   * - ``laneN_symbols``
     - in
     - 56
     - ``lane_clkN``
     - symbol *e* (7-bit two's complement) for engine *e* in bits 7e+6 to 7e
     - ignored in lane reset and until the lane's configuration is reloaded
   * - ``laneN_valid``
     - in
     - 1
     - ``lane_clkN``
     - the symbols are valid
     - as above
   * - ``laneN_frame_start``
     - in
     - 1
     - ``lane_clkN``
     - with ``valid``, the symbols are block index 0 of every engine, and
       ignored without ``valid``
     - as above
   * - ``llr_data``
     - out
     - 256
     - ``core_clk``
     - LLR *n* (4-bit two's complement) in bits 4n+3 to 4n
     - 0 whenever ``llr_valid`` is low
   * - ``llr_valid``
     - out
     - 1
     - ``core_clk``
     - a bus word is present
     - low in core reset
   * - ``llr_cw_start``
     - out
     - 1
     - ``core_clk``
     - with ``llr_valid``, the first word of a codeword
     - low whenever ``llr_valid`` is low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 100 MHz at both speed grades
     -
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
     -
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - ring word from the previous node
     - ignored in ring reset
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ``ring_in_data`` holds a word
     - ignored in ring reset
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - ring word to the next node
     - meaningful only with ``ring_out_valid``
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ``ring_out_data`` holds a word
     - low in ring reset
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0625 GHz (1.125 GHz at speed grade 2)
     -
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
     -
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in ``func``, 1 in ``shift``
     -
   * - ``scan_in``
     - in
     - 22
     - per chain
     - scan chain inputs, map below
     -
   * - ``scan_out``
     - out
     - 22
     - per chain
     - scan chain outputs, map below
     -

.. list-table:: Scan chains
   :header-rows: 1

   * - Index
     - Chain
     - Clock
     - Edge
   * - 4N+c (0 to 15)
     - chain *c* of partition *N*
     - ``lane_clkN``
     - west, beside lane *N*
   * - 16+N
     - top part of lane *N*'s domain
     - ``lane_clkN``
     - west, beside lane *N*
   * - 20
     - core domain
     - ``core_clk``
     - north
   * - 21
     - ring domain
     - ``ring_clk``
     - north

Every chain inverts at each flop, because the scan flop has an inverted output
only, so a chain of odd length returns its input inverted.


Ports of ``sdd_lane``
=====================

Every port except ``scan_en`` is registered at the partition edge, the reset
included. ``scan_en`` goes straight to the scan flops and to the test enables
of the 33 clock gates.

.. list-table::
   :header-rows: 1
   :widths: 19 5 6 36 34

   * - Port
     - Dir
     - Width
     - Meaning
     - Reset behaviour
   * - ``lane_clk``
     - in
     - 1
     - lane clock
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset, already synchronized by the top
     -
   * - ``scan_en``
     - in
     - 1
     - 0 in ``func``
     -
   * - ``scan_in``
     - in
     - 4
     - four scan chains
     -
   * - ``scan_out``
     - out
     - 4
     - four scan chains
     -
   * - ``sym_data``
     - in
     - 56
     - symbol *e* in bits 7e+6 to 7e
     - ignored until the first frame start after reset
   * - ``sym_valid``
     - in
     - 1
     - the symbols are valid
     - as above
   * - ``sym_frame_start``
     - in
     - 1
     - with ``sym_valid``, the symbols are block index 0
     -
   * - ``cfg_level``
     - in
     - 28
     - level *b* in bits 7b+6 to 7b, read only in the cycle of an accepted
       frame-start symbol
     -
   * - ``cfg_isi``
     - in
     - 28
     - ISI term *a* in bits 7a+6 to 7a, read like ``cfg_level``
     -
   * - ``llr_data``
     - out
     - 64
     - engine *e* bit *i* (0 MSB, 1 LSB) in bits 8e+4i+3 to 8e+4i
     - meaningful only with ``llr_valid``
   * - ``llr_valid``
     - out
     - 1
     - one word for each emitted position
     - low
   * - ``llr_frame_start``
     - out
     - 1
     - with ``llr_valid``, the word of position 0
     - low
   * - ``discard_gray``
     - out
     - 8
     - Gray-coded count, wrapping, of symbols discarded after the 144th of a
       block, registered, one cycle behind the count
     - 0

A symbol at the port in the first cycle in which ``rst_n`` is high at the port
is processed, so a frame start there is taken. The top changes ``cfg_level``
and ``cfg_isi`` only in the cycle in which it passes an accepted frame start,
so the partition sees the new set with that frame-start symbol.


Latencies
=========

Position *k* of a block is emitted on the step of block index 4 + W + k, with
W = 6. Every latency below is fixed.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - From
     - To
     - Latency
   * - a symbol taken at a lane port of ``sdd_top``
     - the same symbol in the partition's ``sym_data`` port register
     - 2 lane cycles
   * - the edge that takes the symbol of block index 4 + W + k into the
       partition's ``sym_data`` port register
     - the edge that loads the word of position *k* into the partition's
       ``llr_data`` output register
     - 6 lane cycles
   * - a FIFO presenting a word to the core
     - that word written into the banks
     - 3 core edges
   * - a read command of the sequencer
     - its word on ``llr_data``
     - 3 core edges
   * - a FIFO presenting the last word of a frame, when no other frame is
       being read
     - that frame's first word on ``llr_data``
     - 5 core cycles
   * - the last read command of a slot
     - the slot free for a new frame
     - 2 core cycles

The last four rows start inside the block, at the FIFO's read side and the
sequencer.


Port timing
===========

Budgets count from the mean clock arrival at the registers of the port's clock.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs loaded with 5 fF.
Data ports keep their ``func`` budgets in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 21 21

   * - Level
     - Ports
     - Mode
     - Input delay max / min
     - Output delay max / min
   * - top
     - ``laneN_symbols``, ``laneN_valid``, ``laneN_frame_start``
     - both
     - 480 / 50 ps
     -
   * - top
     - ``llr_data``, ``llr_valid``, ``llr_cw_start``
     - both
     -
     - 380 / 0 ps
   * - top
     - ``ring_in_*``, ``ring_out_*``
     - both
     - 4.5 / 0 ns
     - 4.5 / 0 ns
   * - top
     - ``scan_en``, against ``core_clk``
     - both
     - 480 / 50 ps
     -
   * - top
     - ``scan_in``, ``scan_out``
     - ``func``
     - as the data inputs of the chain's domain
     - as the data outputs of the chain's domain
   * - top
     - ``scan_in``, ``scan_out``
     - ``shift``
     - 2.5 ns / 50 ps
     - 2.5 ns / 0 ps
   * - partition
     - all data inputs, ``rst_n``, ``scan_en``
     - both
     - 160 / 20 ps
     -
   * - partition
     - ``llr_*``, ``discard_gray``
     - both
     -
     - 300 / 0 ps
   * - partition
     - ``scan_in``, ``scan_out``
     - ``func``
     - 160 / 20 ps
     - 300 / 0 ps
   * - partition
     - ``scan_in``, ``scan_out``
     - ``shift``
     - 3.5 ns / 50 ps
     - 3.5 ns / 0 ps

``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in ``shift``,
and keeps an ordinary input delay without any exception. Each raw reset has
an input delay of 0 ps against its own clock, a maximum delay of 888 ps from
the port without clock latency, and no hold check.


Lane ports
==========

A lane sends one frame of 144 valid cycles, each with 8 symbols. The first
carries ``frame_start``, and engine *e* receives block indices 0 to 143 in
order. ``valid`` low marks a gap, and symbols and ``frame_start`` during a gap
are ignored. A gap inside a frame of more than 48 lane cycles holds the lane
out (see Resets and hold-out below). The lane cannot be stalled by the block.

A frame start may arrive before the 144th valid symbol of the previous frame,
which then ends there. Its engines emit only the positions that they reached,
position *k* with valid symbol 5 + *k* + W (W = 6), so the previous frame is
whole if it had 138 valid symbols or more, and is otherwise short and dropped
whole. A short frame costs only itself. The lane's next frame takes its place,
so when all four lanes send the same frames, the whole frame after any number
of short ones leaves at every skew up to 32 lane cycles, and each short frame
is counted once in ``FRAMES_DROPPED`` while no more than seven short frames
come in a row; a longer run can count more. Valid symbols after the 144th of a frame
and before the next frame start are discarded and counted in ``DISCARDN``.

The four lanes' frame starts of one frame must reach their ports within 32 lane
cycles of each other. They always join one frame up to 47 lane cycles apart,
and never at 51 or more. A frame whose lanes do not all join is dropped and
counted in ``FRAMES_DROPPED``.


LLR bus
=======

A frame is sent as 128 bus words on consecutive core cycles with ``llr_valid``
high. Bus cycle *j* (0 to 127) carries output word

::

   w(j) = 32 (j div 32) + 16 (j mod 2) + ((j mod 32) div 2)

so the words go 0, 16, 1, 17, ..., 15, 31, 32, 48, 33, 49 and so on. Each pair
of cycles is one codeword of 128 LLRs, and ``llr_cw_start`` is high on the
first of the pair (even *j*). In output word *w*, LLR *n* = 4(2e + b) + l is
bit *b* (0 MSB, 1 LSB) of engine *e* of lane *l* at block position
(w + 16e + 64b) mod 128. The LLR is positive for a bit of 0, from -7 to +7.

Frames leave in the order in which their first lane's frame start was taken
in the core, and only whole frames leave. ``llr_valid`` is low between frames,
and the gap between two frames is not specified (it can be zero). While
``llr_valid`` is low, ``llr_data`` and ``llr_cw_start`` are 0. The bus cannot
be stalled.


Register ring
=============

The ring runs through every node of the DSP on ``ring_clk``. A word is 32 bits,
taken with ``ring_in_valid``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``REQ``
     - 1 for a request, 0 for a response
   * - 30
     - ``WRITE``
     - 1 for a write, 0 for a read
   * - 29:24
     - ``HOP``
     - nodes still to pass
   * - 23:16
     - ``ADDR``
     - register address
   * - 15:0
     - ``DATA``
     - write data, or the response's read data

A request with ``HOP`` not zero is forwarded with ``HOP`` less one. A request
with ``HOP`` zero is executed here and replaced by a response with ``REQ`` = 0,
``WRITE`` as in the request, ``HOP`` = 0, the same ``ADDR`` and, in ``DATA``,
the register's value as given below. Responses pass unchanged. Every word,
forwarded, answered or passed, leaves on ``ring_out_data`` with
``ring_out_valid`` exactly 2 ring cycles after it entered: a word presented in
cycle *n* appears in cycle *n* + 2. The node takes a word every cycle and never
stalls.

Registers are 16 bits. Unused bits read 0. Writes to read-only or unmapped
addresses are answered with the value the address reads, and unmapped
addresses read 0. Such writes change no register, except that from ECO 2 on a
read or a write executed here to an unmapped address (0x0A to 0x0F and 0x20 to
0xFF) sets ``STATUS`` [9] ``ADDRESS_ERROR``. Up to release 1.3 they change
nothing at all. Level and ISI fields are 7-bit two's complement, and bits 15
to 7 of their write data are ignored.

``LEVEL``, ``ISI``, ``CLEVEL``, ``CISI``, ``CONTROL`` [0], ``STATUS`` [8] and
``STATUS`` [9] answer with their state after the access. A ``LEVEL`` write thus reads back
its new value, a ``COMMIT`` write reads back 1, and a ``CLEVEL`` read in the
cycle in which a commit is applied gives the new set. ``STATUS`` [7:0] and the
counts answer with the value sampled in the cycle of the access.

.. list-table::
   :header-rows: 1
   :widths: 10 17 8 14 51

   * - Address
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5DD0
     - [15:0] block identifier
   * - 0x01
     - ``CONTROL``
     - W
     - 0x0000
     - write 1 to [0] ``COMMIT`` to copy the staged set to the committed set
       and send it to every lane. Write 1 to [1] ``CLEAR_COUNTS`` to take new
       count baselines. Write 1 to [2] ``CLEAR_ERROR`` (added by ECO 2 in release
       1.4) to
       clear ``STATUS`` [9]. Writing 0 does nothing. Reads [0] commit pending.
   * - 0x02
     - ``STATUS``
     - RO
     - live
     - [3:0] ``HELD_OUT`` of lanes 0 to 3. [7:4] ``TRANSFER``, a configuration
       transfer to lane 0 to 3 queued, its request high or its acknowledge,
       as the ring sees it, high, and in the ring cycle that takes a commit,
       the transfers that it queues. [8] commit pending. [9] ``ADDRESS_ERROR``
       (added by ECO 2 in release 1.4), see below. [15:12] ``REVISION``, the
       die's revision: 0 up to release 1.3, 1 in release 1.4 (ECO 2, metal
       layers only), 2 in release 2.0, whose die serves both speed grades, and in
       release 2.1, 3 in release 2.2 and 4 in release 2.3.
   * - 0x03
     - ``FRAMES_OUT``
     - RO
     - 0x0000
     - [7:0] frames delivered since the baseline, modulo 256. A frame counts
       one core cycle before its last word is on ``llr_data``.
   * - 0x04
     - ``FRAMES_DROPPED``
     - RO
     - 0x0000
     - [7:0] frames dropped since the baseline, modulo 256
   * - 0x05 to 0x08
     - ``DISCARD0`` to ``DISCARD3``
     - RO
     - 0x0000
     - [7:0] symbols discarded on lane 0 to 3 since the baseline, modulo 256
   * - 0x09
     - ``ERASE`` (added by ECO 1)
     - RW
     - 0x0000
     - [3:0] erase the LLRs of lane 0 to 3, see Lane erasure below. Releases
       1.1 and earlier read 0 here.
   * - 0x10 to 0x13
     - ``LEVEL0`` to ``LEVEL3``
     - RW
     - 0x0050, 0x0070, 0x0010, 0x0030 (-48, -16, 16, 48)
     - [6:0] staged level
   * - 0x14 to 0x17
     - ``ISI0`` to ``ISI3``
     - RW
     - 0x0000
     - [6:0] staged ISI term
   * - 0x18 to 0x1B
     - ``CLEVEL0`` to ``CLEVEL3``
     - RO
     - as ``LEVEL``
     - [6:0] committed level
   * - 0x1C to 0x1F
     - ``CISI0`` to ``CISI3``
     - RO
     - 0x0000
     - [6:0] committed ISI term

``ADDRESS_ERROR`` (added by ECO 2 in release 1.4) is set by every request that is executed here,
read or write, whose ``ADDR`` is unmapped, and it stays set until a write of 1
to ``CONTROL`` [2] or a ring reset. It is 0 after a ring reset, and a request
in the first ring cycle after the reset ends can set it. A request with
``HOP`` above zero and a response never set it, whatever their address. The
response to the unmapped request still carries 0 in ``DATA``. A ``STATUS``
read answers with the flag after the access, so it reads 1 after any earlier
unmapped access. The flag shows that a request reached this node with an
address the node does not map. A request whose wrong hop count makes it land
on a mapped address of this node is not detected. ``ID`` stays 0x5DD0 in every
release. ``REVISION`` tells the dies apart: release 2.0's die has scan chains
and masks of its own, all different from release 1.4's, so the chip's test
program reads ``REVISION`` to choose the patterns and the chain lengths.
Release 2.2's die reads 3, since its masks and scan chains differ from the
earlier dies', and release 2.3's die reads 4, since its masks and scan chain
20 differ from release 2.2's. Release 2.1's die reads 2 like release 2.0's, although its
masks and five of its scan chains differ, so those two must be told apart by
other means.

A frame counts as dropped once for each slot dropped, once for each frame
discarded for lack of a slot, and once for each short frame that its lanes'
next frames replace in its slot. The counts are kept in their own domains,
Gray-coded, and synchronized into the ring domain bit by bit. A count register
reads the count less its baseline, modulo 256. Baselines are taken at the end
of a ring reset and on ``CLEAR_COUNTS``. A core reset clears ``FRAMES_OUT`` and
``FRAMES_DROPPED`` at their source and a lane reset clears that lane's discard
count, so after either the register reads the baseline's negative, modulo 256,
plus new counts. Software writes ``CLEAR_COUNTS`` after such a reset. A count
read within four ring cycles (40 ns) after the reset input falls can be any
value.
The crossing copy of the drop count steps by one count a core cycle towards
the total, so several frames dropped in one core cycle reach
``FRAMES_DROPPED`` over as many cycles.


Configuration transfer
======================

Inside the block, the ring node sends the committed set to each lane interface
by a four-phase handshake on levels. The signals cross between ``ring_clk`` and
``lane_clkN`` through two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``cfg_request[N]``
     - ring
     - a transfer to lane *N* is in progress
   * - ``cfg_data[55:0]``
     - ring
     - the committed set (levels 0 to 3 in [27:0], ISI terms 0 to 3 in
       [55:28]), shared by all lanes and stable whenever any request is up
   * - ``cfg_acknowledge[N]``
     - lane *N*
     - the lane has captured ``cfg_data``
   * - ``reload_request[N]``
     - lane *N*
     - the lane holds no configuration

A transfer goes through four steps:

1. The ring raises ``cfg_request[N]``, but only while it sees
   ``cfg_acknowledge[N]`` low.
2. On seeing the request rise, the lane captures ``cfg_data`` into its pending
   set and raises ``cfg_acknowledge[N]``.
3. The ring sees the acknowledge and lowers the request.
4. The lane lowers the acknowledge, and the transfer is over once the ring
   sees it low.

The lane applies the pending set at its next accepted frame start. Transfers
start on a commit (to every lane), at the end of a ring reset (the defaults,
once to every lane) and on a lane's ``reload_request`` (to that lane). The
handshake has no toggle state, so its outcome does not depend on how many
transfers came before. No transfer starts while a commit is pending. The
commit is applied in the first ring cycle in which every request and every
acknowledge, as the ring sees it, is low, and it then queues a transfer to
every lane. ``STATUS.TRANSFER`` bit *N* is high from the moment a commit or a
ring reset queues a transfer to lane *N*, or from step 1 for a reload, until
the end of step 4.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - FIFO full at a lane word
     - The word is dropped, and so is every word of that frame up to the next
       frame-start word. The frame reaches the core short and is dropped whole.
       This does not happen while the read side runs.
   * - FIFO empty
     - The read side pops one word in every core cycle in which the FIFO is
       not empty, and nothing otherwise.
   * - Read and write of one bank address in one cycle
     - Cannot happen. Reads use only slots that are FULL or READING, and
       writes only slots that are OPEN. Were it to happen, the macro would
       return the old data.
   * - Frame starts of several lanes in one core cycle
     - Taken in lane order 0 to 3. At most one slot opens in a cycle, the
       lowest that was free at the start of the cycle, and every later lane
       of that cycle with no older slot to join joins it.
   * - Short frame of one lane and frame starts in one cycle
     - The lane's frame start that ends the short frame gives up its place in
       the short frame's slot and, while that slot is young, takes the same
       slot again. The slot is not dropped, and the frame starts of the later
       lanes of that cycle see it as before.
   * - A frame's 138th valid symbol and the lane's next frame start
     - The frame is whole, even when the next frame start comes in the lane
       cycle right after that symbol.
   * - Frame start and a slot becoming free
     - A slot is free from the second cycle after its last read command, and a
       dropped slot from the cycle after its drop. A frame start taken in that
       cycle or later may open it.
   * - Frame start and the window expiry of the slot it would join
     - A frame start taken up to 55 cycles after the slot opened joins it. In
       cycle 56 the expiry comes first. The slot is dropped if incomplete,
       and the frame start opens another free slot.
   * - Frame start joining a slot in which another lane's frame started 56 or
       more core cycles earlier
     - The frame start joins while the slot is young, including a window
       restarted by a short frame. The other lane's part is too old to leave
       with it: unless that lane's next frame takes the slot back, the slot is
       dropped at the end of its window and counted once, and no lane that
       joined it is held out.
   * - A lane's loss of alignment and the completion of a slot it joined, in
       one cycle
     - The loss wins and the lane stays unaligned.
   * - Configuration captured in the lane cycle of an accepted frame start
     - That frame takes the previous pending set, and the new set waits for
       the next frame start.
   * - ``COMMIT`` write while a transfer is in progress
     - The commit waits, with commit pending set, until no transfer is in
       progress, and then copies the staged set and starts transfers to every
       lane.
   * - ``COMMIT`` write while a commit is pending
     - The two merge into one commit.
   * - ``COMMIT`` write in the cycle the hardware takes a pending commit
     - The write wins and commit pending stays set. No transfer has started
       yet, so the second commit is taken in the next ring cycle, and one
       round of transfers sends its set to every lane.
   * - Staged write between a ``COMMIT`` write and the moment it is taken
     - The order is free. The committed set is always the whole staged set of
       one cycle, and software writes ``COMMIT`` after its last staged write.
   * - Commit and a lane's reload request pending together
     - The commit goes first, and its transfer to that lane also serves the
       reload.
   * - ``CLEAR_COUNTS`` in the cycle a count changes in the ring domain
     - The baseline takes the count before the change, so the change reads as
       1 afterwards.
   * - Transfer during a lane reset
     - The lane drops its acknowledge in reset and holds no valid set after
       it. If the ring still holds the request when the lane leaves reset, the
       lane captures it as a new request and the transfer completes. If the
       ring had already lowered it, the transfer ends when the ring sees the
       acknowledge low, and the lane's ``reload_request`` then starts a new
       transfer. Either way the lane ends with the committed set.
   * - Transfer during a ring reset
     - The ring lowers every request in reset and forgets the transfer. The
       lanes lower their acknowledges, keep whatever they captured, and get
       the defaults after the reset.


Resets and hold-out
===================

Every reset input is asynchronous and active low, and must be held for at least
40 ns, which is at least 3 cycles of every clock whose logic it clears in both
modes. It is synchronized by two flops into each domain it clears, so the logic
enters and leaves reset two to three cycles of that domain after the input
changes, and a partition one cycle later again. No port accepts a transfer
while the logic behind it is in reset.

**Core reset.** The sequencer, crossbars, output registers, frame counts and
FIFO read sides are cleared, and through their own synchronizers so are the
FIFO write sides. The partitions, lane interfaces (configuration and held-out
flags included), ring registers and bank contents survive. A bank write
registered before the reset still completes at the first ``core_clk`` edge at
which the core is in reset, and no bank is written after that edge until the
core leaves reset. ``llr_valid``, ``llr_cw_start`` and ``llr_data`` are cleared
at the third rising ``core_clk`` edge after ``core_rst_n`` falls, so at most
two more words leave, and a codeword or frame may be cut short. The decoder
must take ``core_rst_n`` too and discard a partial frame. The lanes keep
running during the reset, and their words are dropped at the FIFOs. After the
reset every FIFO resumes at its lane's next frame-start word, all lanes start
unaligned, and the first frame out is the first whose four frame starts and
first words reach the core after that.

**Lane reset.** Partition *N*, lane interface *N* (port registers, pending
configuration, held-out flag) and FIFO *N* on both sides are cleared. In the
core, every slot lane *N* joined and had not finished is dropped and counted,
so the frame being written by all lanes is lost. Slots that the lane had
finished, and the slot being read, are kept, so the bus goes on without a
break. The other lanes, the ring and ``STATUS.HELD_OUT`` of the other lanes are
untouched. During the reset and after it, the lane ignores its port until
its configuration reload is captured, then waits for the next frame start and
joins with it. A frame start in the first cycle after the reset is therefore
ignored. While the ring is out of reset and no commit is waiting, the reload
is captured within 150 ns of ``laneN_rst_n`` rising, so a frame that starts
on the lane 150 ns or more after that is accepted. A lane whose reset falls
inside a ring reset passes no frame until the ring is out of reset and has sent
it the defaults.

**Ring reset.** The ring node returns every register to its reset value, clears
commit pending and all transfer state, and takes new count baselines at its
end. The data path keeps delivering frames. ``ring_out_valid`` is low and the
ring input is ignored during the reset, so words in flight are lost.
``ring_out_valid`` is cleared at the third rising ``ring_clk`` edge after
``ring_rst_n`` falls. After the reset, words at the first two edges at
which ``ring_rst_n`` is sampled high are ignored, and the word at the third is
taken and leaves 2 cycles later as usual. The defaults are then sent once to
every lane, which applies them at its next accepted frame start.

**Hold-out.** A lane is held out when the window of a slot opened by an aligned
lane expires without it while it was aligned, or when a gap of more than 48
lane cycles falls inside one of its frames. A held-out lane passes no frames,
and as a frame needs all four lanes every frame is dropped and counted until
that lane is reset. The flag lives in the lane's domain and only the lane's
own reset clears it, so a core or ring reset leaves it set. A lane that has not
completed a frame with the others since its own reset or a core reset is never
held out for a missed window, and its frames are simply dropped. A slip of a
whole frame cannot be seen at these ports.


Lane erasure (added by ECO 1)
=============================

When a lane's optical channel loses signal, firmware can erase that lane's soft
bits, so that the inner decoder sees LLRs of 0 (no information) from it instead
of noise at full confidence. ECO 1 adds the ring register ``ERASE`` at 0x09 for
this, with bits [3:0] for lanes 0 to 3. Bits 15 to 4 of its write data are
ignored and read 0. Everything else in this document is unchanged by it.

``ERASE`` answers with its state after the access, like the other RW
registers, so a write reads back its new value. It is a ring register: a ring
reset returns it to 0, and core and lane resets leave it as it is. It is not
part of the configuration set, so ``COMMIT`` neither copies nor waits for it.

Effect on the LLR bus
---------------------

While bit *N* is in effect for a frame, every LLR of lane *N* in that frame's
128 bus words is 0. These are LLRs *n* = 4(2e + b) + N, in bits 4n+3 to 4n of
``llr_data``, for all e and b. The other lanes' LLRs, ``llr_valid``,
``llr_cw_start``, the order and timing of the words, the latencies, the frame
counts, the drop rules and the throughput are exactly as without erasure.

A lane's part of a frame is erased whole or not at all. The decision is taken
in the core cycle in which the frame's first word leaves lane *N*'s FIFO, that
is, the cycle in which the FIFO's read side presents a valid word with its
frame-start flag: the frame is erased if bit *N*, after its synchronizer into
the core clock, is 1 in that cycle. After any reset the FIFO resumes at a
frame-start word, so every frame gets its own decision. All 128 words of that lane's part of the
frame follow the decision, however ``ERASE`` changes later.

Seen from the ports, let *T* be the rising ``ring_clk`` edge at which the
response to the ``ERASE`` write appears on ``ring_out_data`` (two ring cycles
after the request was presented on ``ring_in_data``); the register takes its
new value at *T*. For lane *N*:

- a frame whose frame start is taken at the lane port at a ``lane_clkN`` edge
  after *T* follows the new value of bit *N*;
- a frame whose frame start was taken at the lane port more than 40 ns, plus
  the length of its valid gaps before block index 10, before *T* follows the
  old value;
- a frame in between is erased whole or not at all.

The 40 ns cover the lane's pipeline to the FIFO (about 19 ns at 144 valid
cycles per frame), the FIFO crossing and the two synchronizer stages, with
margin. Frames arrive every 154 ns, so at most one frame per lane and per
change falls in between.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``ERASE`` write in the ring cycle in which a commit is applied, or a
       ``COMMIT`` write followed at once by an ``ERASE`` write
     - Both take effect, each by its own rule. The commit's transfers, its
       frame start and the erasure decision are independent.
   * - ``ERASE`` write while lane *N* is held out or in lane reset
     - The register takes the value at *T*. The lane passes no frames
       meanwhile, and its first frame after it rejoins follows the rule above.
   * - Ring reset with bits set
     - ``ERASE`` returns to 0 at the edge at which ``ring_out_valid`` is
       cleared (the third rising ``ring_clk`` edge after ``ring_rst_n``
       falls), which is *T* for the rule above. A read after the reset gives 0.
   * - Core reset with bits set
     - ``ERASE`` keeps its value. The core side's frame decision is cleared
       with the core, and the first frame out after the reset is erased for
       every lane whose bit is set.
   * - Lane reset of lane *N* with bit *N* set
     - ``ERASE`` keeps its value, and the lane's frames after it rejoins are
       erased.
   * - A ring access in the first cycle after a reset ends
     - After a ring reset the words at the first two edges at which
       ``ring_rst_n`` is sampled high are ignored, and an ``ERASE`` access at
       the third is taken as usual. Core and lane resets do not touch the ring,
       so an ``ERASE`` access in the first ring cycle after either is taken as
       usual, and the first frame after a core or lane reset follows the rule
       with the bit then in effect.
   * - ``ERASE`` changes while a frame is being written or read
     - That frame keeps its decision. Only frames whose first word leaves
       the FIFO later see the change.

Crossing
--------

Each bit of ``ERASE`` is a level in the ring domain and crosses into
``core_clk`` alone, through a two-flop synchronizer (``sdd_sync``). The bits
need no common sampling, since each lane is decided on its own. A bit is read
by the core only in the cycle of a frame-start word, and held in a register
for the rest of the frame. A change within a synchronizer delay of that cycle
gives either value for the whole frame, never a mix, and software changes the
register only rarely (on loss or return of signal). The synchronizer has no
reset, so it is valid from the first core cycle after a core reset.

Structure
---------

- ``sdd_erase_register`` (instance ``u_ring.u_erase``, ring domain): decodes
  ``ERASE`` accesses from the node's input register, holds the register
  (``erase``, reset by the ring's synchronized reset) and ORs its read value
  into bits 3:0 of the response before the node's output register. For every
  other word it adds 0, so the existing read mux is unchanged.
- ``sdd_lane_erase`` (instances ``u_erase0`` to ``u_erase3``, core domain):
  the bit's synchronizer (``u_sync``), the frame decision register
  (``frame_erased``, cleared by the core reset) and one AND gate per bit of
  the lane's 64-bit word between the FIFO's read register and the write
  crossbar's word register. The decision in the frame-start cycle uses the
  synchronizer output directly, and the register holds it for the rest of
  the frame.

The 16 new registers are scan flops, 12 on scan chain 20 and 4 on chain 21,
which are 12 and 4 flops longer than in release 1.1. No chain ends on a
synchronizer's first stage.
