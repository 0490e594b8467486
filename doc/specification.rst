=========================
Balakar-SDD specification
=========================

The detector sits in the receive path of a 200G optical-module DSP, between
the four lane equalizers and the inner FEC decoder. The DSP holds four of
these blocks, and each takes every fourth frame from all four lanes. A block
turns the equalized PAM4 symbols of its frames into 4-bit bit LLRs and hands
them to the decoder in inner-codeword order, with the bits of every
RS(544,514) symbol spread across the lanes.

Each lane has a hardened partition, ``sdd_lane``, with eight block-parallel
SOVA engines on its own lane clock. The top, ``sdd_top``, moves the partition
outputs into the core clock domain through asynchronous FIFOs, writes them into
sixteen SRAM banks that hold four frames, and reads a frame out on a 256-bit
bus once all four lanes have delivered it. A register ring on its own slow
clock carries the configuration and the status.

The reference model (``model/sdd_model.py``) is the executable form of the
engine arithmetic, the memory map and the bus order given here, and of the
frame sequencing rules as far as their outcome goes (which frames leave, which
are dropped and which lanes are held out). Where this text leaves a doubt, the
model decides. Ports, registers, latencies and the outcome of colliding
requests are specified in *Balakar-SDD interface*. Placement and the power
grid are detailed in *Floorplan and power grid*, and the tests in *Test plan*.
Figures measured on the layouts name the record in ``runs/`` that they come
from.


Rates
=====

A frame is 1,024 symbols on each lane, so 4,096 symbols and 8,192 LLRs. The
lanes run at 26.5625 GBd and this block takes one frame in four, so a new
frame reaches it every 4 x 1,024 / 26.5625 GBd = 154.20 ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - ``core_clk``
     - 1.0625 GHz (941.2 ps)
     - line rate / 25
   * - ``lane_clk0`` to ``lane_clk3``
     - 933.84 MHz (1070.8 ps)
     - line rate x 9/8 / 32
   * - ``ring_clk``
     - 100 MHz
     -
   * - Frame period
     - 154.20 ns
     - 4,096 symbols / 26.5625 GBd
   * - Lane cycles a frame
     - 144
     - 154.20 ns x 933.84 MHz
   * - Core cycles a frame
     - 163.84
     - 154.20 ns x 1.0625 GHz

A lane port carries 8 symbols a lane cycle, one for each engine. Engine *e*
decodes symbols 128e to 128e+127 of its lane's frame as one block of 128
positions and receives 16 overlap symbols with it, 4 before and 12 after, so
it takes frame symbols 128e-4 to 128e+139 (engines 0 and 7 reach into the
neighbouring frames). That is 144 symbols an engine and 1,152 a lane, which is
9/8 of the frame and the reason for the 9/8 in the lane clock. A frame
therefore fills exactly 144 lane cycles. The lanes run at full duty without
back-pressure, and ``valid`` only marks gaps.

On the core side 4,096 symbols arrive in 163.84 cycles, which is 25.0 symbols
a core cycle. The write side can take one FIFO word of 8 symbols from each lane
every cycle, and the read side sends one bus word of 64 LLRs (32 symbols) a
cycle. Both give 32 symbols, so the core has 32 / 25 = 1.28, or 28%, headroom.
Reading a frame takes 128 of its 163.84 cycles.

The worst case of the line tolerance has the lanes 100 ppm fast and the core
100 ppm slow. A frame then arrives every 163.84 x (1 - 100e-6) / (1 + 100e-6)
= 163.81 core cycles, the demand is 25.005 symbols a cycle, and 35.8 cycles of
each frame period are still spare on the read side. The workload run drives
this case and measures output symbols over core cycles in steady state across
whole frames. It must show at least 25.0.


Speed grades
------------

The block is offered for lanes at 28.125 GBd as well, 5.9% above the
mission's 26.5625 GBd. The clocks keep their ratios to the line rate, so
the frame, the cycles of a frame and the throughput of 25 symbols a core
cycle stay as above, and one layout of each level serves both grades: a
part is sold at either after test.

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade 1, 26.5625 GBd
     - Grade 2, 28.125 GBd
   * - ``core_clk``
     - 1.0625 GHz (941.2 ps), setup uncertainty 28 ps
     - 1.125 GHz (888.9 ps), setup uncertainty 27 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 933.84 MHz (1070.8 ps), setup uncertainty 32 ps
     - 988.77 MHz (1011.3 ps), setup uncertainty 31 ps
   * - ``ring_clk`` and scan shift
     - 100 MHz
     - 100 MHz

Setup uncertainty is 3% of the period, rounded up; hold uncertainty stays
8 ps. The port budgets stay in nanoseconds, since the neighbouring blocks
keep theirs: lane inputs 480 ps max and 50 ps min, LLR outputs 380 ps, the
ring 4.5 ns each way. The register files are taken at 3.2 mW each at grade
2, 3 mW scaled by the core clock and rounded up. Every other target is the
same at both grades. The maximum delay on every clock domain crossing is
grade 2's core period in both grades, since one grade 1 period exceeds a
grade 2 period. The layouts are built with grade 2's constraints; grade 1
is signed off on a layout when ``sdd_lane`` and ``sdd_top`` pass, grade 2
when ``sdd_lane_grade2`` and ``sdd_top_grade2`` pass as well.


Lane partition
==============

.. list-table::
   :header-rows: 1

   * - Unit
     - What it does
   * - ``sdd_lane_ctrl``
     - numbers the valid symbols of a block 0 to 143, marks the 4 leading and
       12 trailing overlap symbols, and steps the engines
   * - ``sdd_branch_ref``
     - forms the 16 expected levels once a frame for all eight engines
   * - ``sdd_engine`` (8)
     - one SOVA engine

Every partition port except ``scan_en`` is registered at its edge. The engines
run in lockstep, so each lane cycle gives at most one 64-bit word of 8 engines
x 2 LLRs.

Lane control
------------

A frame start with ``valid`` always begins a new block at index 0, and a block
that had not reached 144 symbols simply ends there (a short block). Valid
symbols after the 144th with no new frame start are discarded and counted in
an 8-bit wrapping count, which leaves the partition Gray-coded. Valid symbols
before the first frame start after reset are discarded without a count. Only
valid symbols count, so inside the partition a gap in a block only stalls the
engines.

The configuration (four levels and four ISI terms, 7-bit two's complement
each) is read only in the cycle of the frame-start symbol and holds for the
whole block. ``sdd_branch_ref`` then registers the expected values r(a,b) =
level[b] + isi[a], exact in 8 bits, where *a* is the previous symbol and *b*
the current one.

Engine
------

The trellis of the 1+alpha D channel has four states, the previous symbol, and
16 branches. The branch from state *a* on symbol *b* goes to state *b*. A
symbol *y* is 7-bit two's complement (-64 to 63).

Branch metrics are bm(a,b) = min(\|y - r(a,b)\|, 63), 6 bits, registered.

Path metrics PM[s] are 8 bits and modulo 256. Step *t* processes block index
*t* and counts valid steps only.

::

   cand[a][b] = (PM[a] + bm(a,b)) mod 256
   a*(b)      = argmin over a of cand[a][b], ties to the lowest a
   PM'[b]     = cand[a*(b)][b]

   x is less than y  when  (x - y) mod 256 >= 128

Every state can be reached from every state in one step, so after any step the
path metrics lie within 63 of each other, and the four candidates for one state
within 126. That is below the 128 that the modulo compare tolerates, so no
normalization sits in the loop and the select signal drives only the
path-metric multiplexers. On the first step of a block the outputs of the
path-metric registers are forced to 0, so all path metrics restart equal.

Symbols map to bits by the Gray code, MSB = s[1] and LSB = s[1] xor s[0]
(levels 0, 1, 2 and 3 give 00, 01, 11 and 10). Bit 0 is the MSB and bit 1 the
LSB.

The same compare also yields, for each next state *b* and each bit *i*, the
best predecessor whose bit *i* differs from that of the winner, and the
metric difference to it:

::

   c_i(b) = argmin over a with bit_i(a) != bit_i(a*(b)) of cand[a][b], ties to the lowest a
   d_i(b) = min(((cand[c_i(b)][b] - cand[a*(b)][b]) mod 256) >> 3, 7)

The true difference is 0 to 126, so it is scaled by 1/8 and saturated to 3
bits. Each bit needs its own competitor because the runner-up is usually the
adjacent level, which differs in one bit only. If the winner is level 1 (01)
and the runner-up level 0 (00), a single competitor would never lower the
MSB's reliability, where max-log takes the distance to levels 2 or 3.

The decision, the two competitors and the two differences of the four states
(4 x 12 = 48 bits an engine) are held in the decision registers. These are
clocked late, as given under Scheduled clock offsets.

Register exchange
-----------------

The register exchange is updated from the decision registers one cycle after
the add-compare-select, so its fan-out never loads the recursion. For every
state *s* and window column *j* (0 to W-1) it holds the 2-bit symbol
sym[s][j] and two 3-bit reliabilities rel[s][j][i]. After step *t*, column *j*
of state *b* holds the symbol at block index t-1-j on the survivor path into
*b*. The update for state *b* at step *t*, with a*, c_i and d_i those of *b*:

::

   sym'[b][0]    = a*
   rel'[b][0][i] = d_i

   for j >= 1
   sym'[b][j]    = sym[a*][j-1]
   rel'[b][j][i] = min(rel[a*][j-1][i], d_i)   when bit_i(sym[a*][j-1]) != bit_i(sym[c_i][j-1])
                 = rel[a*][j-1][i]             otherwise

This is the Hagenauer rule, applied to each bit against that bit's own
competitor path. The RTL keeps each symbol as its two Gray bits, which is the
same information and saves the conversion at the output.

The exchange is not cleared at a block start. Its columns still hold the
previous block for the first W steps, but the first position is read at step
4 + W, from index 4, so a stale column never reaches an output.

Output
------

After step *t* the best state is best(t), the smallest of the new path metrics
by the modulo compare, ties to the lowest state. At step t = 4 + W + k the
engine emits position *k* (block index k+4) from the oldest column of the best
state:

::

   symbol = sym'[best(t)][W-1]
   LLR_i  = +rel'[best(t)][W-1][i]   when bit_i(symbol) = 0
          = -rel'[best(t)][W-1][i]   when bit_i(symbol) = 1

An LLR is 4-bit two's complement from -7 to +7, and -8 never occurs. In the
lane word, engine *e* bit *i* sits in bits 8e+4i+3 to 8e+4i. The word of
position 0 carries ``llr_frame_start``.

Position *k* thus leaves at step 4 + k + W with W later symbols behind it. The
last position leaves at step 131 + W, inside the block's 144 steps whenever W
is at most 12, so every position leaves through the oldest column and no flush
is needed. A short block emits only the positions whose step it reached.

Reliability window
------------------

W is the one sizing parameter. The plan put it at 8 and allowed 6 to 12, to be
settled by the first synthesis, and throughput does not depend on it. The
exchange holds 32W bits an engine. We synthesized the partition at three
windows and took W = 6 (``WINDOW`` in ``rtl/sdd_pkg.sv``), the one nearest the
planned 26,000 instances (run record *First synthesis and the choice of W*).

.. list-table::
   :header-rows: 1

   * - W
     - Exchange bits an engine
     - Last position leaves at step
     - Cells
     - Flops
     - Area (um2)
   * - 6
     - 192
     - 137
     - 28,565
     - 3,446
     - 3,675
   * - 8
     - 256
     - 139
     - 32,045
     - 3,958
     - 4,157
   * - 12
     - 384
     - 143
     - 38,075
     - 4,982
     - 5,097

These counts come from a synthesis with RVT, LVT and SLVT cells at the slow
corner. Each window column costs about 1,585 cells. The decoded LLRs barely
depend on W, because the four-state trellis merges within two or three steps
(18 of the 20 blocks of the model's engine set decode the same at W = 6, 8
and 12).

Clock gating
------------

Each engine has four clock gates, for its pipeline, its path metrics, its
decision registers and its exchange, and ``sdd_branch_ref`` has one, so a
partition holds 33. The decision registers stand behind their own gate,
``u_gate_decision``, which is where their late offset is put in. The engine's
pipeline gate runs while any of its stages holds a valid symbol and during
reset, and the other gates open only on the steps that load their registers.
Every gate takes ``scan_en`` as its test enable, so all are open in
``shift``.


Top
===

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Domain
     - What it does
   * - ``sdd_lane_if``
     - 4
     - lane *l*
     - port registers, lane reset, configuration capture, frame acceptance,
       gap check, the held-out flag and the three frame counts
   * - ``sdd_async_fifo``
     - 4
     - lane *l* / core
     - 8 words of 64 LLR bits and a frame-start flag, Gray pointers, a clock
       gate for each word
   * - ``sdd_write_xbar``
     - 4
     - core
     - scatters a lane word into its lane's four banks with nibble masks, and
       registers every SRAM input beside its macro
   * - ``sdd_sram_bank``
     - 16
     - core
     - a ``fakeregfile_128x64`` (128 x 64, one read and one write port, bit
       mask) with its two clock gates
   * - ``sdd_read_xbar``
     - 4
     - core
     - selects a lane's 16 LLRs of each bus word from its four banks and
       registers them at the east edge
   * - ``sdd_frame_seq``
     - 1
     - core
     - frame slots, lane joining, read order, ``llr_valid``,
       ``llr_cw_start`` and the frame counts
   * - ``sdd_ring_node``
     - 1
     - ring
     - ring node, registers, committed configuration and transfers

Synchronizers, reset synchronizers and clock gates are instantiated only
through ``sdd_sync``, ``sdd_reset_sync`` and ``sdd_clock_gate``.

Lane interface and FIFO
-----------------------

``sdd_lane_if`` registers the west port inputs and passes a frame to its
partition only as a whole. It blocks ``valid`` and ``frame_start`` while the
lane is in reset, while it holds no configuration, and while the lane is held
out. Once it may pass symbols again it waits for the next frame start. From an
accepted frame start until the 144th valid symbol it counts idle cycles, and a
gap longer than 48 lane cycles (``GAP_LIMIT``) holds the lane out.

The lane interface also keeps three frame counts, which the sequencer reads
through two-flop synchronizers. The 2-bit Gray start count steps at every
accepted frame start, so the sequencer sees each frame start a fixed time after
the port, whatever gaps follow it. The 1-bit first count steps at the symbol of
block index 10, where the partition emits the frame's first word (position 0),
and the 1-bit whole count steps at the symbol of block index 137, from which on
the frame is whole. Both step at least one lane cycle before the lane's next
frame start, so when that frame start reaches the sequencer it is known
whether the frame that it ends sends words and whether it was whole.

The lane interface keeps a pending and an active configuration. The active one
has no reset. After a reset it is unknown (X in simulation) until the first
accepted frame start loads it, and since the partition reads the
configuration only with a frame start, the unknown value is never used.

``sdd_async_fifo`` carries partition words to the core. Its write side drops
every word after its own reset until a frame-start word. In normal operation
the read side pops a word every core cycle that the FIFO is not empty, and the
writer sees at most about 6 of the 8 words in use (one pop and two
synchronizers, about 6 lane cycles round trip). The FIFO is therefore never
full while its read side runs. Should it be full anyway, the word and the rest
of its frame are dropped, so the frame reaches the core short and is dropped
whole there. Each of the eight words has its own clock gate, opened by a write
to it or by ``scan_en``, so the four FIFOs put 32 gates on the lane clock
trees at the top.

Memory and interleave map
-------------------------

The 16 banks hold 131,072 bits, exactly four frames of 4 x 1,024 symbols at 8
bits. Lane *l* owns banks 4l to 4l+3, so the four lanes, whose words arrive in
unrelated cycles, never write one bank together. Frame slot *f* uses addresses
32f to 32f+31 of every bank. For engine *e*, position *p*, bit *b* (0 for the
MSB), with q = p div 16 and r = p mod 16:

::

   bank    = 4l + ((e + b + q) mod 4)
   address = 32f + r + 16 (q mod 2)
   nibble  = 4 (q div 2) + 2b + (e div 4)        nibble n is bits 4n+3 to 4n

A lane word (one position, 16 nibbles) writes 4 nibbles into each of its
lane's four banks, at one address in each, with the 16 mask bits of those
nibbles set. The write crossbar is a 4:1 nibble multiplexer for each bank
nibble.

Since q is the same for the whole word, the 4 nibbles that one bank takes all
fall in its 16-bit group q div 2. Each bank therefore has its own input
registers: 7 write and 7 read address bits, the 2 enables, 16 data flops and
4 mask flops. Each data flop drives its bit in all four 16-bit groups, and
each mask flop the 16 mask pins of one group, so the write side needs 36
flops a bank rather than 144.

Output word *w* (0 to 127) holds 64 LLRs. LLR n = 4(2e + b) + l, in bus bits
4n+3 to 4n, is bit *b* of engine *e* of lane *l* at position (w + 16e + 64b)
mod 128. For example, word 0 carries the MSB of position 16e and the LSB of
position (16e + 64) mod 128 for every engine *e* of every lane. Those 16
nibbles of a lane also fall four to a bank at one address each, so reading a
word is exactly one access in every bank. The read crossbar is an 8:1 nibble
multiplexer for each output nibble, selected by w div 16. Because
consecutive LLRs rotate over the four lanes, every 10-bit RS(544,514) symbol
takes bits from all four.

Output order
------------

A codeword of the inner code is 128 LLRs, which is two bus words. The two
words of a codeword are *w* and *w+16*, for *w* in 0 to 15, 32 to 47, 64 to
79 and 96 to 111. They are sent back to back, so bus cycle *j* (0 to 127) of a
frame carries word

::

   w(j) = 32 (j div 32) + 16 (j mod 2) + ((j mod 32) div 2)

which is the order 0, 16, 1, 17, ..., 15, 31, 32, 48, 33, 49 and so on.
``llr_cw_start`` is asserted on even *j*, the first word of each pair.

Positions *p* and *p+1* of one block lie in words *w* and *w+1*, which belong
to different codewords, so a two-symbol error event never hits one codeword
twice. A codeword holds from every engine and bit the positions *p* and
*p+16*. The two bits of one PAM4 symbol lie 64 words apart, also in different
codewords.

Frame sequencing
----------------

``sdd_frame_seq`` keeps four frame slots, each FREE, OPEN (lanes joining and
writing), FULL (all four lanes have written 128 words) or READING. It sees each
lane through its three frame counts and through its words, as they are popped
from the FIFO. A frame start chooses the frame's slot, which is the lane's
reservation until the first count steps. The slot is then pending until the
frame's first word, which comes 10 valid symbols and the partition's latency
after the frame start, and the word and the lane's next 127 words are written
into it. The sequencer handles each core cycle in this order:

1. lane losses (a lane's reset or hold-out as the core sees it) and window
   expiries
2. lost words: a popped frame-start word that finds its lane's writer short of
   128 words, and a first-count step that finds the lane's pending slot still
   waiting. Both mean that words were lost in the FIFO.
3. first-count steps (the reservation becomes pending) and whole-count steps
4. frame starts, in lane order 0 to 3
5. popped words

A frame start of lane *L* is handled as follows.

1. If the frame that it ends was short (no whole-count step since the previous
   frame start) and holds a place in a slot, *L* gives that place up. *L*
   leaves the slot's lanes, its reservation, pending slot or writer for that
   frame is cleared, so the rest of the short frame's words are ignored, and
   *L* loses its alignment. The slot itself is not dropped.
2. If *L* gave up a place in step 1 and that slot is younger than
   ``JOIN_WINDOW`` (56 core cycles), *L* takes the same slot again. Otherwise,
   if a slot is OPEN, young and not joined by *L*, then *L* joins the oldest
   such slot.
3. Otherwise *L* opens a slot, the lowest one that was FREE at the start of the
   cycle. At most one slot opens in a cycle, and a later lane in the same
   cycle with no older slot to join joins the one just opened. The slot notes
   which lane opened it and whether that lane was aligned.
4. If no slot was free, the frame is discarded and counted as dropped.

The slot joined or opened becomes the reservation of *L*. A popped frame-start
word of *L* is written at position 0 of the pending slot, which becomes the
writer. With no pending slot the word and the rest of its frame are ignored,
since that frame's slot was given up, dropped or never taken. Further words of
*L* are written at its next position. A lane that rejoins the slot it gave up
writes its next frame's 128 words over the short frame's words, so a short
frame costs that frame only, and the next whole frame of every lane meets the
others in the same slot.

Each slot counts, for every lane, the places that the lane has given up in it
and taken again (3 bits). The first lane to give up one more place than any
lane before it moves the slot on to the next frame. The short frame that the
slot held is then counted as dropped, and the slot's window starts again from
that cycle, because when every lane sends the short frame, the other lanes'
next frame starts are timed from their own short frames. When all four lanes
send the same frames, every short frame is therefore counted once, and the
whole frame after it joins whatever the skew up to 32 lane cycles. A lane that
gives up its place and cannot take it again (the slot is no longer young)
leaves the slot to expire, and the expiry counts it. The counts stay exact
while no lane gives up more than seven places in one slot.

The restarted window alone would let a lane that sends short frames the
others do not send, or a lane that is already late, join frame starts far
from the others'. A slot therefore also checks the lanes' parts against each
other. The sequencer keeps the age of every lane's latest frame start, which
is young for the same 55 cycles after the start as a slot's window, and notes
for every slot which lanes' latest starts went into it. Whenever a lane joins
or takes back a slot, every other lane of that slot whose part there is not
its latest start, or whose latest start is no longer young, is marked too
old. A lane's mark is cleared when its next frame takes the slot back. A slot
with a lane marked too old is never FULL, and it expires at the end of its
window. The frames that complete a slot have therefore all started within 55
core cycles of each other, whatever short frames came before them and
however many. For example, lanes 0, 1 and 3 start a whole frame in lane cycle
*t*, and lane 2 sends two frames of 40 symbols from *t* and its whole frame
from *t* + 80. Lane 2 takes the slot back at *t* + 40, while lanes 0, 1 and 3
are young, and again at *t* + 80, when they are not. They are marked too old,
the slot expires, and ``FRAMES_DROPPED`` counts the two short frames and the
slot.

A slot whose four lanes have each written 128 words becomes FULL. FULL slots
are read in the order they were opened, one word a cycle in the bus order
above, and a slot is free again from the second cycle after its last read
command. A slot opened in cycle *a* can be joined in cycles *a* to *a* + 55 and
expires in cycle *a* + 56, and a slot moved on to the next frame counts from
that cycle in the same way. A slot dropped in a cycle is FREE from the next
cycle. While the core sees a lane in reset or held out, that lane's words and
frame counts are ignored and are not counted as dropped. A dropped slot clears
every writer, pending slot and reservation that points at it.

A frame stands once it has its 128 words from every lane, and it is dropped
whole and counted before its read begins in any of these cases:

* its window expires before all four lanes have joined, after a lane has
  given up its place and could not take it again, or with a lane's part
  marked too old
* one of its lanes lost a FIFO word
* one of its lanes is reset or held out before finishing its part

Slots a lane has already finished are kept, and a slot being read is never
dropped, so the output never carries part of a frame.

The first word of a frame reaches the sequencer about 8 lane cycles and the
FIFO crossing (three to four core cycles) after the frame's first count, and
the lane's next first count comes at least 11 lane cycles after it. The word
therefore always arrives while its own frame's slot is the pending one, or
after that slot was given up or dropped and before another frame of the lane
is pending, so no tag is needed to pair them. A bound assertion in the
testbench checks that a first-count step never meets a frame-start word.

Four slots suffice with one to spare. A slot is opened, its last lane joins
up to 55 cycles later, writes its first word about 20 core cycles after that
and its last about 145 core cycles later again, and the read takes 128 cycles
more. The slot is then busy for at most about 350 core cycles, just over two
frame periods, so no more than three slots are in use at once.

Joining window
--------------

Lanes are skewed against each other by their equalizers. The window must take
every frame whose lanes start within 32 lane cycles of each other. It must also
stay below half of the 144-cycle frame, so that no lane is ever close enough to
two frames to join either, and starts 71 or more lane cycles apart must
therefore never join.

The lane interfaces step their frame-start counts with the same fixed latency
on every lane, so the skew between the counts equals the skew at the ports,
whatever valid gaps follow the frame starts. One lane cycle is 1.1378 core
cycles at both speed grades. Each count crosses a two-flop synchronizer, which
takes two to three core cycles, so the skew that the sequencer sees is the port
skew times 1.1378, within one core cycle either way. The 200 ppm between two
lane clocks moves this by less than a tenth of a cycle over a frame and is
neglected.

.. list-table::
   :header-rows: 1

   * - Skew at the ports (lane cycles)
     - In core cycles
     - At the sequencer (core cycles)
     - Joins (window 56)
   * - 32
     - 36.4
     - 35 to 38
     - always
   * - 47
     - 53.5
     - 52 to 55
     - always
   * - 49
     - 55.8
     - 54 to 57
     - either
   * - 51
     - 58.0
     - 57 to 59
     - never
   * - 71
     - 80.8
     - 79 to 82
     - never

A lane joins when its frame start reaches the sequencer less than 56 cycles
after the one that opened the slot, or after the last restart of the slot's
window, and a slot completes only when every lane's part started less than 56
cycles before each later part. With 56, starts up to 47 lane cycles apart always join and starts 51
or more apart never do, whatever short frames come before them, which covers
the required 32 and 71 with 15 and 20 lane cycles of margin. The window is 49.2 lane cycles at nominal rates, and
``GAP_LIMIT`` is 48 so that a lane which falls back by the window inside a
frame is held out too.

Alignment and hold-out
----------------------

A lane is aligned once it has completed a slot together with the other three.
It loses alignment on its own reset, on a core reset, when a short frame of its
own gives up its place or loses words in the FIFO, and when it is held out. It also loses it when a slot that it
had joined is dropped because another of that slot's lanes was reset or held
out, since the rest of that frame's lanes may then open a slot that it can no
longer join. When an OPEN slot's window expires before all four lanes have
joined, the slot is dropped, and if the lane that opened it was aligned then
and has stayed aligned since, every aligned lane that did not join and is not
yet held out is held out. An unaligned lane is never held out, whether it
opened the slot or missed it.

For example, lanes 0 and 1 start a frame 30 lane cycles before lanes 2 and 3,
and lane 0 is reset in between. Lane 0's loss drops the slot that lanes 0 and 1
joined, and lane 1 loses its alignment with it. Lanes 2 and 3 open a new slot,
whose window expires without lanes 0 and 1, and neither is held out. Lanes 1 to
3 stay in service, and the first frame that all four complete after lane 0's
reload aligns them again.

When a slot completes, its four lanes become aligned, except a lane that has
lost its alignment since it joined the slot, which stays unaligned (each slot
keeps a bit for each lane that is clear once the lane has lost alignment after
joining). A lane reset after the lane had finished its part is the usual case.
A lane that gave up a place in the slot and took it again has lost its
alignment since it first joined, so a slot that carries a whole frame after
short ones aligns none of their lanes, and the next frame that all four
complete aligns them again. A loss in the cycle in which the slot completes
also wins. After a reset of
one lane or of the core, an unaligned lane whose start falls outside the
window simply opens the next slot, and the lanes find each other again once a
slot completes.

The held-out flag lives in the lane's own clock domain, in ``sdd_lane_if``.
The sequencer asks for it through a level that is synchronized into the lane,
keeps that request up until it sees the lane's reset, and reads the flag back
through a synchronizer. A held-out lane passes no frame starts to its
partition, every slot it joined and had not finished is dropped, and since a
frame needs all four lanes, every later frame is dropped and counted until
that lane is reset. Only the lane's own reset clears the flag, so a core reset
never readmits a slipped lane.

The rule has a known limit. A lane whose frame starts stay outside the window
without its ever having been aligned is never held out. Every frame is then
dropped and counted in ``FRAMES_DROPPED``, and the held-out bits stay clear.
A lane that sends another frame's symbols in the right cycles (a slip of a
whole frame) cannot be seen at these ports at all, because they carry no frame
number. The system must catch it from the decoder's results.

Configuration
-------------

The ring node keeps two copies of the configuration. Writes go to the staged
copy (``LEVEL0`` to ``LEVEL3`` and ``ISI0`` to ``ISI3``), and a write of the
COMMIT bit copies it to the committed copy and sends that to every lane. The
committed copy changes only by a commit or a ring reset, never while a transfer
is in progress, and every transfer sends the committed copy. A commit waits
until no transfer is in progress, and a second commit while one is pending
merges with it. A lane therefore never receives a half-written set.

A transfer to one lane is a four-phase request and acknowledge on levels
(request up, acknowledge up, request down, acknowledge down). The 56 bits of
the committed copy are shared by all lanes and stay stable while any request is
up. Because the handshake has no toggle, its outcome never depends on how many
transfers came before. Transfers start on a commit, on a lane's reload request,
and once for every lane at the end of a ring reset.

A lane captures the set into a pending copy and applies it at its next
accepted frame start, with the frame-start symbol, so a block is always decoded
with one set. The lanes apply a new set at their own next frame starts, so for
one frame some lanes may still use the old one. After a lane reset the lane
holds no configuration and requests a reload. It ignores frame starts until the
reload is captured and applies it at the first frame start it accepts.


Resets
======

Each of ``core_rst_n``, ``lane0_rst_n`` to ``lane3_rst_n`` and ``ring_rst_n``
is an asynchronous active-low input that enters a two-flop synchronizer in
every domain it clears. The logic uses synchronous reset, because no ASAP7 scan
flop has an asynchronous one. A reset must be held for at least 40 ns, which
covers three cycles of every clock in both modes. No port accepts a transfer
while the logic behind it is in reset, and the FIFO between two domains is
emptied by a reset of either side.

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 32

   * - Reset alone
     - Cleared
     - Survives
     - Afterwards
   * - core
     - sequencer, crossbars, output registers, frame counts, FIFO read sides,
       and through their synchronizers the FIFO write sides
     - partitions, lane interfaces with their configuration and held-out
       flags, ring registers, bank contents (unreachable)
     - The bus stops at a word boundary once the reset has passed its
       synchronizer, and the decoder must take ``core_rst_n`` too. Every lane
       is unaligned. Each FIFO resumes at its lane's next frame start.
   * - lane *l*
     - partition *l* (engines, lane control, discard count), lane interface
       *l* (pending configuration, held-out flag), FIFO *l* on both sides. In
       the core, every slot that lane joined and had not finished is dropped.
     - other lanes, slots that lane finished, the slot being read, ring
       registers
     - The lane requests a reload, ignores frame starts until it is captured
       and joins at the frame start after that. It is unaligned until it
       completes a slot.
   * - ring
     - ring node, staged and committed configuration (to defaults), commit and
       transfer state, count baselines (taken at the end of the reset)
     - the whole data path, which keeps delivering frames, held-out flags
     - ``ring_out_valid`` is low and ring input ignored during the reset. The
       defaults are then sent to every lane once, and each lane applies them at
       its next accepted frame start.

During a ring reset the committed copy takes the defaults one ring cycle after
the reset has dropped every request. A lane that still sees its request high
then captures the old set, which is stable, rather than data that changes
under it.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period in the constraints
     - Setup / hold uncertainty
   * - ``core_clk``
     - north port beside the PLL keep-out
     - 941 ps
     - 28 / 8 ps
   * - ``lane_clk0`` to ``lane_clk3`` (partition: ``lane_clk``)
     - west ports, beside their lane
     - 1070 ps
     - 32 / 8 ps
   * - ``ring_clk``
     - south port
     - 10 ns
     - 300 / 8 ps

All clocks are mutually asynchronous. Every crossing passes a synchronizer, a
Gray-coded pointer or count, or a handshake whose data is stable while it
crosses. The setup uncertainty is 3% of the period, rounded.

The modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns
and ``scan_en`` is 1, which also opens every clock gate. Scan is full, and each
chain stays inside one clock domain. The ASAP7 scan flop (``SDFH``) has an
inverted output only, so every chain inverts at each flop.

Each partition has four chains on its own scan ports. Its flops are cut into
four bands of equal count from south to north, one band a chain, and each chain
runs out along the south half of its band and back along the north half, so
that both ends are on the west edge. The decision registers stand together in
the middle of each chain, so a chain crosses the offset only twice.

The top has 22 chains: the sixteen partition chains, one for the top's part of
each lane domain, one for the core and one for the ring. Each lane's chains
enter and leave beside that lane on the west edge, and the core and ring chains
on the north edge. The top's chains are stitched by place after global
placement, and ordered again once the clock trees stand: leaf by leaf, from
the leaf that the tree clocks latest at FF to the earliest, so that a hop
between two gated leaves lands on an earlier clock and needs no delay for
hold, and with the leaf nearest to the chain's ``scan_out`` last (run record
*Top implemented again for release 1.3*).


Physical design
===============

Data flows from west to east in four horizontal stripes, one a lane, lane 0 at
the bottom. The four partitions stand on the west edge behind a 4 um strip of
port buffers, about 10 um apart. East of each partition stand its lane
interface and FIFO, then its write crossbar and banks, then its read crossbar
and the output registers beside its east pins. The sequencer and the read
address spine run north to south through the middle.

The sixteen banks stand in two columns of eight facing each other across the
crossbar logic, the west column MY with pins east and the east column R0 with
pins west. Lane *l*'s banks 4l and 4l+1 stand in the west column and 4l+2 and
4l+3 in the east column, the lower number to the south. The 45 x 45 um
keep-out for the reference PLL in the north-east corner holds no cells and no
routing on M1 to M7. It pushes lane 3's bank pairs about 30 um south of their
partition, so lane 3's write crossbar drives the longest wires. *Floorplan and
power grid* gives the coordinates and the scripts' rules.

Partition outline
-----------------

The outline is sized for 58% utilization with scan flops in. The plan's
estimate at W = 8 stands beside the first synthesis at W = 6. The counts are
those of the flow's synthesis with RVT and LVT (run record *First synthesis
and the choice of W*), and the core is the one that the floorplan step reports
for that netlist after the scan swap.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate (W = 8)
     - First synthesis (W = 6)
   * - Flops
     - 3,900 x 0.36 um2 = 1,404 um2
     - 3,478
   * - Other cells
     - 22,000 x 0.09 um2 = 1,980 um2
     - 25,130
   * - Cell area
     - 3,384 um2
     - 3,689 um2, and 3,942.5 um2 after the scan swap
   * - Core at 58%
     - 3,384 / 0.58 = 5,834 um2 (76.4 um square)
     - 82.40 x 82.35 um at 58.1%
   * - Outline
     - 78 x 78 um = 6,084 um2
     - 84.458 x 84.62 um (routed abstract)

The floorplan script sizes the core again after the scan swap, square and at
58%, because scan flops are about a quarter larger than plain ones. The core
keeps a margin of 1 um to the outline. After routing the partition holds 4,112
um2 of cells, 61.1% of the core with the clock tree, the repairs and the taps
(run record *Sign-off of the lane partition*).

The die is then 4 x 84.62 + 3 x 10 = 368.5 um of partitions, and 147.42 x
378.81 um in all, which the scripts derive from the routed partition's
abstract (run record *Top through placement around the routed partition*).
The channels between the partitions are 9.9, 10.1 and 9.9 um. The plan had
estimated about 350 um by 130 to 180 um, and a stand-in view of the placed
partition had given 152.55 x 399.33 um before the partition was routed.

Layers and supply
-----------------

Partitions route on M1 to M6, and the top routes on M1 to M7. M7 is vertical,
so top wires cross a partition only from north to south, and east-west top
wires use the channels, which are at most 12 um wide. M8 and M9 carry the
top's grid, fed by bumps on a 50 um pitch for each rail.

A partition's signal pins stand on M4 on its west and east edges and on M5 on
its north edge. Its grid has rails on M1 and M2 and straps on M5 (0.12 um) and
M6 (0.288 um), each pair every 5.4 um. The M6 straps are its supply pins, and
the top's M7 straps cross them.

The static IR drop limit is 3% a rail (18.9 mV at 0.63 V). A partition's grid
hangs from the top's at its M6 pins, so a partition cell sees the top's drop
plus the partition's own, and the limit is split between the levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - Top
     - 2.5%
     - 15.75 mV
   * - Partition
     - 0.5%
     - 3.15 mV

The top carries the larger share because the banks dominate it. At 3 mW each
the sixteen banks draw 48 mW (76 mA), about 1 W/mm2 over the die and ten times
that over the bank columns, so M8 and M9 are widened over the columns and bumps
land on them. Each bump is modelled as source points along the M9 straps under
its 16 um pad. These figures rest on a typical-only SRAM model and are
estimates.


Timing budgets
==============

Ports of the top
----------------

Port budgets count from the mean clock arrival at the registers. Every port is
driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay max / min
     - Left inside (one period less uncertainty)
   * - lane symbols, valid, frame start
     - lane
     - 480 / 50 ps
     - 1070 - 32 - 480 = 558 ps to the port register
   * - ``llr_data``, ``llr_valid``, ``llr_cw_start``
     - core
     - 380 / 0 ps
     - 941 - 28 - 380 = 533 ps from the output register
   * - ring input and output
     - ring
     - 4.5 / 0 ns
     - 10 - 0.3 - 4.5 = 5.2 ns

In ``func`` each scan port takes the data budget of its chain's domain. In
``shift`` the scan ports have 2.5 ns outside the block each way, and the data
ports keep their ``func`` budgets.

Across the partition boundary
-----------------------------

Every path across the boundary runs from a lane-domain register at the top to
one in the partition or back, within one lane period less its uncertainty,
1070 - 32 = 1038 ps. The top keeps a tenth of the period, 107 ps, for its
wiring between its registers and the partition pins. The partition budgets are
the top's side of each path as the partition sees it.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Partition ports
     - Budget
     - Arithmetic
   * - inputs, max
     - 160 ps
     - 53 ps clock-to-output of the top's launching scan flop (low-Vt, slow
       corner, light load) + 107 ps wiring = 160 ps. The partition keeps
       1038 - 160 = 878 ps to its input registers.
   * - inputs, min
     - 20 ps
     - fastest clock-to-output at the fast corner, about 25 ps, less the 5%
       early derate and rounded down, with no wire
   * - outputs, max
     - 300 ps
     - 107 ps wiring + 193 ps for the FIFO write decode and setup. The
       partition keeps 1038 - 300 = 738 ps from its output registers.
   * - outputs, min
     - 0 ps
     - the partition's output registers launch after the clock edge
   * - scan ports in ``shift``, max
     - 3.5 ns
     - the top's 2.5 ns + a tenth of the 10 ns shift period for the top's
       wiring, since a partition chain runs straight to top ports

Constraints
-----------

Every crossing is bounded by a maximum delay of 888 ps, grade 2's core period,
without clock latency and has no hold check. No clock groups are used. The
bound is written once for each source clock towards all the other clocks.
The four lane clocks have no paths between each other, so no bound is written
between two lanes. The raw resets are bounded the same way from their ports.

The register files have a typical view only. Their delays are derated by 0.90
early and 1.10 late, twice the derate of the cells, and their setup and hold
checks by 1.10 both early and late.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion delay
     - Skew outside scheduled offsets
   * - ``core_clk``
     - 350 ps from the north port
     - 80 ps (8.5% of the period)
   * - lane clocks
     - 595 ps from the west port through the partition to every register
     - 100 ps (9.3% of the period)

``core_clk`` runs as a trunk of equal depth from the north port down the spine,
with a tap for each stripe. Each lane clock runs from its west port through the
channel north of its partition to the partition's clock pin and to its lane
interface. The top balances its own lane-domain registers against the
partition's clock pin plus the partition's internal insertion, so the 595 ps and
the 100 ps hold for the lane domain as a whole.

The 595 ps of a lane clock are split between the levels. The partition's own
tree may take 300 ps to its latest plain register and 420 ps to any register,
the late decision registers included, which leaves 175 ps from the top's port
to the partition's clock pin. The routed partition takes 259.7 ps and 363.9 ps
at the slow corner, by the final stage report of the layout in run record *ECO
on the routed partition at the repairs' own margins*.

Scheduled clock offsets
-----------------------

Two groups are clocked apart on purpose. Every offset is at most 120 ps, and
no offset falls on a port register.

.. list-table::
   :header-rows: 1
   :widths: 20 10 20 50

   * - Group
     - Level
     - Offset
     - Reason
   * - bank clocks (``rclk`` and ``wclk`` of all 16 macros)
     - top
     - early, at least 30 ps at the fast corner after derates, about 80 to
       100 ps at the slow corner
     - hold at the macro pins without a buffer on each of the 2,304 inputs,
       and more time for the read path through the bank select
   * - decision registers
     - partition
     - late, 60 to 100 ps
     - the per-bit differences add a subtraction after the four-way compare

**Bank clocks.** A macro input needs 50 ps of hold. With the 10% derate on an
instance that has only a typical view and the 8 ps hold uncertainty, that is
50 x 1.10 + 8 = 63 ps, against about 54 ps of clock-to-output from the input
register beside the macro at the fast corner. Without an offset every one of
the 2,304 inputs (16 banks x 144 pins) would miss hold by 9 ps. A bank clock 30
ps early gives 54 + 30 - 63 = 21 ps, and after the at most 15 ps of skew
allowed between a macro and its own input registers at the fast corner, 6 ps
remain. The input registers therefore stay on the normal tree, and the write
paths into the macro, which are short, pay the offset in setup. On the read
side the macro's 218 ps clock-to-output (240 ps derated) starts 80 to 100 ps
early at the slow corner, and that is the time the bank select needs. The
macro pins are not registers, so they leave the core clock's mean arrival
where it is. The macro figures come from a typical-only model and are
estimates.

**Decision registers.** The path-metric loop cannot borrow and must close in
one lane cycle (add, four-way compare, select). The per-bit competitors and
differences hang a subtraction behind the compare and end in the decision
registers, which are clocked late. The exchange update launched from them
loses the same time, and it is a short path (a multiplexer and a 3-bit
minimum). Registers that feed a late group through short logic are clocked
with that group.

The tree builder would balance away any delay put into the tree, so the offset
goes in after it. Four ``BUFx2_ASAP7_75t_R`` stand ahead of the clock pin of
each engine's ``u_gate_decision`` and are kept from the repairs. On the routed
partition they give 94.2 ps at the slow corner and 46.5 ps at the fast corner,
where the offset shrinks with the tree. The offset gains about 94 ps of setup
slack at the slow corner, without which the worst path into ``dec_difference``
would miss by about 53 ps, and leaves 18.9 ps of hold slack into the group at
the fast corner (run records *Lane partition to GDS, with the decision
registers clocked late* and *ECO on the routed partition at the repairs' own
margins*). The hand-off table of offsets is the document *Scheduled clock
offsets*, which the offset check writes from the finished layouts.

The mean clock arrival used for port budgets is taken over every register of
the clock, so an offset group moves it by its share of the registers times its
offset, and that product must stay under 15 ps. The decision registers are 8 x
48 = 384 of the partition's 3,478 registers, a share of 0.110, which moves the
mean by 10.4 ps at the measured 94.2 ps and would move it by 13.2 ps at the 120
ps limit. Sign-off holds the port registers within 5% of the lane period (53.5
ps) of the mean, so 43.1 ps of that window is left for the tree.


Sizes and sign-off levels
=========================

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Planned instances
     - First synthesis
     - Locked cell ceiling
   * - partition (placed four times, all R0)
     - ``sdd_lane``
     - 26,000
     - 28,608 cells, 3,478 flops, 3,689 um2
     - 52,000
   * - top
     - ``sdd_top``
     - 16,000
     - 13,329 cells, 5,250 flops
     - 32,000

The ceiling is twice the plan, because synthesis settings alone move the count
by half. The planned sizes stay the reference against which counts are
reported. The top's count holds the partitions and the banks as black boxes
and stays below the plan without any cut in function, so the plan is kept
(a later build of the same top gave 13,338 cells). The partition is tested
where it stands, in the top's testbench.

Both levels use RVT and LVT cells only. SLVT cells may take at most 25% of
the instances of each level, which synthesis enforces, and the levels have
none. Hold buffers may take at most 8% of the standard-cell area in a
partition and 10% at the top.


RTL freeze
==========

The RTL is frozen at commit 40e286e, the last commit that changed ``rtl/``
or the macro model, after both levels had been routed and the partition had
passed sign-off on it. From here an RTL change needs a reason from a report,
a review or a failing test, and both levels are laid out again. The outlines
at the freeze:

=========  ===========================  ==========  =================
Level      Die (um)                     Die (um2)   Core
=========  ===========================  ==========  =================
sdd_lane   84.458 x 84.62               7,146.8     82.40 x 82.35 um
sdd_top    147.42 x 378.81              55,844.2    four partitions, 16 banks
=========  ===========================  ==========  =================

The partition's core is the 58% outline of its area after the scan swap,
with a 1 um margin to the die. The top's die follows from the partition's
outline and the bands of *Floorplan and power grid*.


Results so far
==============

Both levels have been routed and taken through sign-off. One clean
``make signoff`` gave SIGNOFF PASS at both levels (*Clean sign-off of both
levels*), and every own check of the targets passed but the bank clocks'
lead at FF after derates, 28.1 ps against 30 ps (*Core clock trunk of equal
depth*). The README's table holds the targets against these runs, and
``signoff/pending`` the open items. The figures below are those of the
partition's run and of the top's placement.

.. list-table::
   :header-rows: 1
   :widths: 34 16 18 32

   * - Figure
     - Target
     - Measured
     - Run record
   * - ``sdd_lane`` setup slack, ``func``, SS
     - 0 or more
     - +50.0 ps
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` hold slack, FF
     - 0 or more
     - +15.6 ps
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` mean clock arrival, SS
     -
     - 241 ps
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` port register skew
     - 53.5 ps
     - 21.5 ps
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` skew outside the offset, SS / FF
     - 100 ps
     - 18.1 / 11.8 ps
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` static IR drop
     - 0.5%
     - 0.234%
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` router violations and DRC
     - 0
     - 0 and 0
     - *Sign-off of the lane partition*
   * - ``sdd_lane`` hold-buffer area
     - under 8%
     - 0.92%
     - *ECO on the routed partition at the repairs' own margins*
   * - ``sdd_top`` WNS after placement, SS, ideal clocks
     - 0 or more
     - ``core_clk`` +147.6 ps, lanes +176.7 to +372.7 ps, ring +4,684.7 ps
     - *Top through placement around the routed partition*
   * - ``sdd_top`` global route overflow
     - 0
     - 0
     - *Top through placement around the routed partition*
   * - ``sdd_top`` floorplan check
     - every item
     - 16 of 16 pass
     - *Top through placement around the routed partition*
   * - symbols a core cycle in the workload run
     - 25.0
     - 25.0049
     - *Sign-off of the lane partition*

All 12 runs of the testbench pass on the RTL in the top's bench check
(``signoff run signoff/sdd_top.toml --only lock,design,bench``), which has
no run record of its own. The workload run on the netlists failed in the
partition's sign-off, on the pointer assertion of the lane 3 FIFO, on the
synthesized netlist as well as the routed one.
