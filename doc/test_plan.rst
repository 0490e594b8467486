=========
Test plan
=========

The top-level testbench ``tb/sdd_tb.sv`` drives ``sdd_top`` at its ports only,
as the lane equalizers, the inner decoder and the register ring would. It was
written from the Balakar-SDD specification and the interface document, not from
the RTL. Every run selects its case with ``+test=NAME`` (and ``+reset=`` or
``+part=`` where a test has several), and all runs are listed in
``designs/sdd_top.json``. The partition ``sdd_lane`` is tested where it stands,
through the top's workload run.

How the bench checks
====================

Stimulus comes from the vector sets in ``tests/cases``, which the reference
model writes: the lane words of each frame, the 128 bus words that the frame
must produce, and the configuration it was decoded with. Each lane has a driver
on its own clock that sends frames on a schedule, with a per-lane skew, gaps of
``valid``, short and long frames, late starts and aborted frames as a run asks.
Between frames and in gaps the symbols carry noise.

Every word on the LLR bus is compared bit-exactly. A delivered frame is 128
words with ``llr_valid`` high on consecutive cycles and ``llr_cw_start`` on
every even word, and it must equal the expected frame of one sent frame. Frames
must come out in the order they were sent. A frame may be skipped only where the
specification lets it be lost, and a frame that cannot come out (a lane was in
reset, held out or short) must never appear. Any other output, such as a mixed
frame, a partial frame outside a core reset or a frame out of order, fails the
run. The bench marks each sent frame from the times at which every lane started
and finished it, against the times of resets and hold-outs:

.. list-table::
   :header-rows: 1

   * - Event on a lane or the core
     - Frames that must not come out
     - Frames that may be lost
   * - lane reset
     - frame start during the reset or in the first cycle after it
     - input on that lane overlapping the reset or the next 150 ns (reload)
   * - lane held out (late start or gap over 48 cycles)
     - from the frame that slipped until the lane's own reset
     - as for the lane reset that ends it
   * - core reset
     - frames begun on any lane before the reset and not yet leaving
     - frames begun during the reset

All other frames must come out, which makes the count of delivered frames exact
in undisturbed traffic. During a core reset ``llr_valid`` and ``llr_cw_start``
must be low from the third core cycle that samples the reset, and a frame cut
by the reset must match the start of a sent frame.

The ring side presents one word a ring cycle at most, and checks
``ring_out_valid`` in every cycle and each word exactly two cycles after it was
presented. The registers are read and written through it, and ``FRAMES_OUT``,
``FRAMES_DROPPED`` and ``DISCARD0`` to ``DISCARD3`` are compared with the
bench's own counts where traffic is quiet.

The ``review`` run also decodes every frame of every vector set with the
bench's own implementation of the engine arithmetic and the bus order of the
specification, and compares the result with the vector files. The bench and the
model were written apart, so this checks both.

Random frames, even with the ISI set, have their survivors merged by the
oldest column of the window, so a fault in the compare that updates that
column's reliability never reaches an LLR. The ``duobinary`` set sends a 1 + D
channel (ISI terms equal to the levels), whose long error events keep the
survivors into a state apart through the whole window. The generator draws
each 144-symbol block until a fault planted in its copy of the model changes
one of the block's LLRs: state 3's winner read with its MSB at 0 in that
compare, for the LSB. All 64 blocks of the set pass that test, so the fault
shows in whichever engine it sits.

Runs
====

Clocks are 941.18 ps for the core and 1070.85 ps for the lanes with offsets of
up to 50 ppm (100 ppm in the random runs) and unrelated phases, both scaled by
the ``+period_ns`` that sign-off passes (0.9411 at speed grade 1, 0.8888 at
grade 2), and 10 ns for the ring at every ``+period_ns``: the ring clock is
100 MHz at both grades, and sign-off's power check allows no clock faster
than its constraint. Every run passes at both periods. Every run begins
with all resets, releases the lanes and the core, releases the ring last, and
waits until STATUS shows no transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 36 18 30

   * - Run
     - What it does
     - Covers
     - Checks
   * - ``workload``
     - 46 nominal frames at full duty, lanes 100 ppm fast and the core 100
       ppm slow, lane skews of 0 to 6 cycles
     - Rates, R3 (bus order), O3
     - every frame out bit-exact; ``FIGURE symbols_per_cycle`` over 40 frames
       in steady state at least 25.0; counts, no drop, no discard
   * - ``random``, seeds 1 and 2
     - 22 frames with random skew of 0 to 31 lane cycles a frame, up to two
       gaps of 1 to 48 cycles a lane and frame, random lane clock offsets, and
       ``frame_start`` noise while ``valid`` is low; seed 1 draws nominal
       frames, seed 2 (``+set=isi``) commits the ISI configuration and sends
       every ISI frame in turn
     - Lane ports, gap limit, register exchange with ISI
     - every frame out bit-exact and in order; counts; nothing held out
   * - ``resets``, ``core``
     - four core resets in mid-traffic at lane 0 cycles 37, 90, 130 and 24,
       each released just before a frame start, then ``CLEAR_COUNTS`` and
       three frames
     - L4, L5, resets table
     - ``llr_valid`` low in reset; cut frames whole words; the frame started
       in the first cycle after each reset and all later frames out;
       ``FRAMES_OUT`` and ``FRAMES_DROPPED`` from the baseline's negative;
       counts after the clear
   * - ``resets``, ``lane``
     - the isi set committed, then each lane reset in turn at cycle 60 of a
       frame while the previous frame is read; staged but uncommitted levels
       written before lane 1's reset
     - R2, R5, L5, L1
     - the frame being read comes out whole; the frame start in the first
       cycle after the reset is ignored; later frames decode with the
       committed isi set; nothing held out
   * - ``resets``, ``ring``
     - ring reset in mid-traffic with a request inside it and words in the
       first three cycles after it; then each lane in turn reset inside a
       ring reset of about three frames
     - resets table, R2, lane reload
     - every frame out; words in the first 2 cycles ignored, the third
       answered; registers at their defaults; counts from the new baseline;
       the reset lane passes no frame until the ring is back and has sent it
       the defaults, although the lane itself left reset long before
   * - ``resets``, ``rejoin``
     - lane 0 leads lanes 1 to 3 by 40 cycles: lane 0 reset, then core resets
       ending 3 and 40 cycles after lane 0's frame start; then lanes 1 to 3
       lead by 20 and a core reset ends between their starts and lane 0's;
       then lane 2 held in reset over seven frames
     - R1, window expiry
     - frames complete again after each reset, and no lane is held out; the
       other lanes' slots expire during the long reset, so frames come out
       again once lane 2 is back
   * - ``resets``, ``holdout``
     - lane 2 held out by a gap of 100 cycles, then a core reset, then
       lane 2's own reset
     - R4, L2
     - STATUS shows lane 2 held out before and after the core reset; no frame
       out until lane 2's reset; frames after it
   * - ``frame_errors``, ``framing``
     - a short frame (120 symbols) followed at once by the next frame start; a
       long frame (154 symbols); a gap of 48; lane 3 late by 47 and by 52
       cycles; a gap of 49 on lane 0
     - L3, joining window, gap limit
     - short frame dropped whole (``FRAMES_DROPPED`` + 1); long frame out and
       ``DISCARD1`` + 10; 48 and 47 join; 52 and 49 hold the lane out until
       its reset; exact ``FRAMES_OUT``
   * - ``frame_errors``, ``slip``
     - one-lane gaps of 100, 120, 150 and 180 cycles, each on another lane,
       each ended by that lane's reset; then, after a core reset, lanes 0 and
       1 lead lanes 2 and 3 by 72 cycles for 34 frames
     - L2, never-aligned lanes
     - lane held out; frames dropped, never a mixed frame; frames after the
       reset; the lanes that were never aligned are not held out, and
       ``FRAMES_DROPPED`` rises by exactly 68 (two slots a frame)
   * - ``config``
     - ring forwarding and passing, register map, ignored writes, commit of
       the isi set, then each reset alone after an odd and an even number of
       commits, a ring reset during transfers, a lane reset between staged
       writes, and a commit while lane 3's transfer is held open by its reset
     - Register ring, L1, R2, R5
     - hop count less one, responses unchanged, response format and latency;
       reset values, unused bits, read-only and unmapped addresses; frames
       decoded with the ring's committed set after every reset (the defaults
       after a ring reset); commit pending and TRANSFER while a commit waits;
       ``ADDRESS_ERROR`` and ``REVISION`` as below
   * - ``review``
     - the vector files checked against the bench's own decoder, then the o1
       and o2 sets, two nominal frames, two isi frames, and the two duobinary
       frames under their own configuration
     - O1, O2, O3, R3, register exchange
     - bit-exact LLRs at every position, positions 0 to 3 and 120 to 127
       included; every bit's own competitor exercised by the isi set; the
       oldest column's reliability compare with unmerged survivors in every
       engine of every lane

Ring address error and revision
-------------------------------

``ADDRESS_ERROR`` (added by ECO 2 in release 1.4) and ``REVISION`` are
checked in every ``STATUS`` response of every run: ``REVISION`` must read 4,
the die of release 2.3, and the flag must match the bench's own copy, which
follows the requests that the node executes. ``+test=config`` sets the flag
by reads and by writes to 0x0A to 0x0F, 0x20, 0x21, 0x40, 0x80, 0xC4 and 0xFF
one by one, each cleared by ``CONTROL`` [2] before the next; shows that no
mapped address (read and write), no request with ``HOP`` 1, 2 or 63 and no
passing response sets it; reads it back in the next ring cycle with the
unmapped access answered with 0; clears it by ``CLEAR_ERROR`` and by a ring
reset with an unmapped request at the first edge taken after it; and shows
that writes of 0 and of other ``CONTROL`` values leave it. ``+test=resets
+reset=ring`` carries the flag across a ring reset, and the directed bench
of the fourth slot reads ``STATUS`` as 0x4000 after its default transfers. On
release 1.3's RTL every run fails (``REVISION`` 0), and on release 1.4's as
well (1). The RTL of releases 2.0 and 2.1 reads 2 and that of release 2.2
reads 3, and neither was run with this bench.

What is not covered
===================

The bench cannot see a fault that leaves the ports unchanged in these runs. One
such is a FIFO write side that ignores the core reset, which the bound FIFO
invariant reports instead (see Invariants below). Another is a write command of the sequencer
that is not cleared at the first edge of a core reset, because the write
crossbar, in reset from the same edge, drops it before it reaches a bank. The
statement of the interface that no bank is written after the first edge of a
core reset is therefore not checked by the bench, which sees only the ports.
It was seen in a probe of the sixteen banks' write enables over all twelve
runs, with and without that fault. The
sequencer's fourth slot is never opened either, by this bench or by the
directed ones. It opens only while the other three are in use, and with frames
of 144 symbols whose starts meet in the join window at most two are in use
when a frame opens a slot. Since short frames give up their places instead of
dropping slots, no stimulus that keeps the frame rules was found that opens
it (see mutant 23 below). Runs are kept short
(about 10 s of Verilator time in all), so a random run covers 22 frames and
seeds are fixed. Scan, clock gating in ``shift`` and the netlist's behaviour
are covered by the sign-off checks and their own scripts.

Eight mutants of sign-off's draw survive every bench, the far-join runs
included (run 24, without the release bars: 27 of 30 and 15 of 20 caught).
They make the same changes as release 2.2's eight survivors; the control
mutants 96, 104 and 108 of release 2.2 are now 97, 105 and 109, because a
mutant of the new start-age logic, which the main bench catches, took
number 96. Five of them were survivors before release 2.2 under other
numbers, and each of those was planted by hand and its port traces, bank
write enables and lane words compared with the clean RTL's over all runs.
The other three were placed by reading release 2.2's mutated netlist, which
was not read again for release 2.3.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Why no port shows it
   * - 23
     - Slot 3's ``young`` flag falls in the cycle after the slot opens. No
       run opens slot 3 (see above). A search of the reference model over
       12,000 stimuli within the port rules never opened it, and the one
       stimulus found that does breaks the 32-cycle rule and depends on the
       clock phases, so it was not kept as a run.
   * - 27
     - The sequencer's write command is not cleared at the first edge of a
       core reset, as described above.
   * - 28
     - A gap bit of an engine is forced inside ``(gap >> 3) > 7``, which
       depends only on the gap's two top bits.
   * - 92
     - Slot 1's age order is set as if it opened in every cycle, so it
       always counts as the youngest. The order decides only between two
       young open slots or two FULL slots at once. No run has either: a
       frame start that finds a young slot it has not joined joins it, and
       one whose own short frame's slot is young takes that slot again, so
       one slot is young at a time, and the read of a slot ends before the
       next slot is FULL.
   * - 94
     - Bit 6 of a lane interface's symbol count is forced only while the lane
       is not counting, when the count is 0 or at least 144, and its reads
       (``< 144``, ``== 10`` and ``== 137``) answer the same. A proof of the
       lane interface against the mutant from a zero start showed every
       output equal on release 2.1's lane interface, and was not repeated.
   * - 97
     - ``llr_valid`` of lane 3's engine 7 is held at 0. Only engine 0's flags
       are read, and this one feeds only the engine's own clock gate, whose
       lost edge changes its LLRs in a cycle that the FIFO does not store.
   * - 105
     - In slot 3, one lane's count of given-up places always equals the
       slot's largest, so each of its rejoins would count a short frame and
       restart the window. No run opens slot 3.
   * - 109
     - ``bm_emit`` of lane 3's engine 6 is stuck at 1, which keeps the
       engine's clock gate open. Every register behind it is reloaded while
       the gate is open anyway, or read only with the lane's ``llr_valid``.


Lane erasure (added by ECO 1)
=============================

ECO 1 adds the ring register ``ERASE`` at 0x09, which zeroes one lane's LLRs a
whole frame at a time. The bench keeps its own copy of the register, built from
the ring ports alone. A write request for this node changes the copy at the
rising edge at which its response appears, and a ring reset clears it at the
third edge after ``ring_rst_n`` falls. Words at the first two edges after a
ring reset change nothing.

Each lane's part of a sent frame is predicted from the time at which the lane
port took the frame start, against the edge *T* at which the register changed:

.. list-table::
   :header-rows: 1

   * - Frame start at the lane port
     - Part of lane *N* in the output frame
   * - after *T*
     - as bit *N* of the new value
   * - more than 40 ns before *T*
     - as bit *N* of the old value
   * - in the 40 ns up to *T*
     - either, but the same for all 128 words

An erased part has every LLR *n* = 4(2e + b) + *N* at 0. An intact part and
the other lanes are compared bit-exactly, as before. A part that may go either
way must be all zero or all intact, so a frame erased from some word on fails
the run. While ``ERASE`` is never written every part is predicted intact and
the comparison is the bit-exact one of the runs above, so those runs are
unchanged. The ``config`` run reads 0x09 as 0, its reset value.

Every access to ``ERASE`` is checked against the copy. A write answers with bits
3:0 of its data and 0 above, and a read with the copy. Each erase run ends with
a line giving, for every lane, the frames checked and the frames erased, and how
many lane parts fell inside a change window.

.. list-table::
   :header-rows: 1
   :widths: 16 36 18 30

   * - Run
     - What it does
     - Covers
     - Checks
   * - ``erase``, traffic part
     - a forwarded request and a passing response at 0x09; writes with bits
       15 to 4 set; then 28 nominal frames back to back, in which lane 2 is
       set in mid-frame and cleared three frames later, each lane in turn for two
       frames, all four for two, and ten writes that set and clear all four
       bits, swept from about 50 ns before lane 0's next frame start to just
       after it
     - erasure in traffic, frame boundary, register
     - reset value 0x0000; the forwarded and passing words leave ``ERASE``
       alone; every lane part as predicted, and whole inside a window (the
       run fails if no part fell inside one); exact ``FRAMES_OUT``, no drop,
       no discard, nothing held out
   * - ``erase``, meeting part
     - lanes 0 and 3 erased across two core resets, with a read and then a
       write adding lane 1 in the first ring cycle after each; lane 1 reset
       with its bit set and a read just after; lane 3 reset with a write that
       clears its bit just after; lane 2's bit set during its reset; lane 0
       held out by a gap of 100 cycles and its bit cleared meanwhile; two
       ring resets with bits set, followed by a read and by a write at the
       first edge taken; a ``COMMIT`` write followed by ``ERASE`` writes in
       the next four cycles; a commit held back by lane 3's reset and applied
       during 40 ``ERASE`` writes in consecutive cycles
     - where requests meet, for ``ERASE``
     - the first frame out after a core reset erased on the lanes set; a
       lane that rejoins follows the value then in effect; ``ERASE`` 0 after
       a ring reset and the frames intact from then on; the write at the
       first edge taken after a ring reset answered and in effect; every
       write beside a commit answered with its value, and the commit taken
       (committed copy read back, frames decoded with the set)

The ECO's mutants are also drawn in the ring node, so its bench adds checks
of the count and configuration registers to two runs. At the end of the
``framing`` part, lanes 0, 1 and 3 send long frames after a ``CLEAR_COUNTS``
(5, 13 and 40 extra symbols), and again after a second one (3, 6 and 30, and 1
on lane 2). ``DISCARD0`` to ``DISCARD3`` are read exactly after each. Lane 3
passes 32, so bit 5 of its Gray count moves, and lane 1 holds 23 at the second
``CLEAR_COUNTS``, so its baseline has bit 2 set. The ``config`` run writes
every staged register with a value of its own and then with its inverse, and
reads each back with a separate read. It then commits the second set and reads
``STATUS`` in each of the next 20 ring cycles. Every lane's ``TRANSFER`` bit
must rise once and fall once, which fails when the ring lowers a request
before it has seen the acknowledge.

Sign-off allows a bench twelve runs, so the bench runs both erase parts in
one run, ``+test=erase``, and both ``frame_errors`` parts in one run,
``+test=frame_errors +part=all``. Between the parts every domain is reset and
started as at the beginning of a run, and the erase checker's record of
changes starts anew. The single parts still run on their own. The ``erase`` run
takes about 2.2 s in Verilator, and the twelve runs 19.2 s together.

Some parts of the design cannot be seen at the ports. The reset value of the
frame decision register never reaches the bus, because after a core reset
each FIFO passes a frame-start word first, which takes a new decision. A decision sampled on ``frame_start``
without the FIFO's valid also passed both runs. The synchronizer behaves as a
plain delay in simulation and is left to the crossing check. The ring cycle in
which a commit is applied cannot be seen either, so the ``meet`` run writes
``ERASE`` in every cycle around it.

Directed bench
==============

A second testbench, ``tb/extra/sdd_survivor_tb.sv``, drives the same top at its
ports for a case that steady traffic never reaches, and sign-off counts it in
the coverage and mutant checks but not at a release. Its one run,
``+test=slots``, keeps three slots busy. Lane 3 trails the other lanes by 47
lane cycles and the frames end after their 128th word, at 138 symbols, so the
first frame is still being read while lane 3 writes the second. Lane 0 then
sends a short frame of 11 symbols, whose one word takes the third slot, and
its whole frame 2, which gives up that place and takes the slot again. Lanes 1
and 2 start frame 2 3 lane cycles after lane 0's restart and lane 3 47, so
the slot's window must start again from the restart. The run compares the
three frames bit-exactly with the nominal vectors and expects ``FRAMES_OUT``
3, ``FRAMES_DROPPED`` 1 and no lane held out. No run opens the fourth slot
(see What is not covered).

A third testbench, ``tb/extra/sdd_frame_rules_tb.sv``, holds ten runs on the
join window, the slots, short frames and the hold-out rules, each case from a
full reset. Every delivered frame is compared whole with a nominal vector
frame, each case uses other vector frames than the one before it, short
frames take spare vector frames so that a word of theirs in a delivered frame
shows, and ``STATUS`` is read throughout the traffic. The five runs of the
three faults of release 2.0 (*Balakar-SDD design review*, F1 to F3) fail on
release 2.0's RTL and pass on release 2.1's. The three short-frame runs (S1
to S3) fail on release 2.1's RTL and pass on release 2.2's. The two
far-join runs (J1 and J2) fail on release 2.2's RTL, every case with frame 2
delivered, and pass on release 2.3's, and ``status_commit`` also checks
``REVISION`` 4 (J3).

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Run
     - Stimulus
     - Expected
   * - ``+test=gap_window``
     - frames every 264 lane cycles. In frame 2 lane 2 starts 32 lane cycles
       late with a gap of 20 before block index *i* (each *i* from 1 to 10),
       then on time with gaps of 30 before index 1 and 6, 2 and 9, 3 and 10,
       4 and 8. Lanes 0, 1 and 3 get one late case and one case of two gaps
       each
     - frames 0 to 4 out, ``FRAMES_DROPPED`` 0, no lane ever held out
   * - ``+test=gap_window_far``
     - lane 1 starts frame 2 60 lane cycles early, with gaps of 25 before
       index 1 and 6, 2 and 8, 4 and 10
     - frame 2 never leaves and is counted. Lane 1 opened its slot while
       aligned, so lanes 0, 2 and 3 are held out (``HELD_OUT`` 0xD)
   * - ``+test=reset_holdout``
     - frames every 576 lane cycles, lanes 2 and 3 30 lane cycles after lanes
       0 and 1. Lane 0 is reset for 60 ns, 27, 30, 33, 36 or 39 lane cycles
       after its start of frame 2
     - no lane ever held out, frames 0, 1, 3, 4 and 5 out, frame 2 counted
       once or twice
   * - ``+test=gap_holdout``
     - lanes 2 and 3 47 lane cycles late. Lane 0 pauses 49 lane cycles before
       its symbol 11 of frame 2
     - ``HELD_OUT`` 0x1, lanes 1 to 3 never held out
   * - ``+test=status_commit``
     - with the ring idle, a ``COMMIT`` write and 40 ``STATUS`` reads back to
       back, twice
     - the read after the write shows ``TRANSFER`` 0xF, bits 8 to 4 never
       clear before the transfers end, then 0x4000
   * - ``+test=oldest_slot``
     - one lane cuts frame 1 short after 28 symbols and starts frame 2 at
       once, and the others skip frame 1 and start frame 2 eight lane cycles
       later. Lane 0 in one case and lane 3 in the other, so that the short
       frame's slot is slot 1 once and slot 0 once
     - the short lane's frame 2 takes its place in the short frame's slot
       and the others join it: frames 0, 2, 3 and 4 out, ``FRAMES_DROPPED``
       1, no lane held out
   * - ``+test=short_one``
     - frames every 576 lane cycles. Before frame 2 every lane sends a frame
       of one valid symbol, lanes 1 to 3 behind lane 0 by 0, 1, 2, 3, 5, 8,
       16 or 32 lane cycles, and once lane 0 alone, lanes 1 to 3 3 lane
       cycles behind
     - frames 0 to 4 out, ``FRAMES_DROPPED`` 1 before frame 3 and at the
       end, no lane ever held out
   * - ``+test=short_long``
     - the same with short frames of 2 to 137 valid symbols (every length
       from 11 to 24, and 2, 5, 30, 60, 100 and 137), lanes 1 to 3 behind by
       less and by more than the short frame's length, up to 32
     - the same
   * - ``+test=short_burst``
     - every lane sends 12, 1, 1 and 1 valid symbols before frame 2, lanes
       together and lane *l* 8*l* lane cycles behind, and 30, 1, 1 and 1
       with lanes together
     - frames 0 to 4 out, ``FRAMES_DROPPED`` 4, no lane ever held out
   * - ``+test=short_rotation``
     - frames back to back, and before each of frames 2, 3 and 4 a frame of
       one valid symbol on every lane, lanes 1 to 3 behind lane 0 by 32, 16
       or 3 lane cycles. At 32 three slots are in use, so the short frames
       meet slots 2, 0 and 1 in turn
     - frames 0 to 6 out, ``FRAMES_DROPPED`` 3, no lane ever held out
   * - ``+test=far_short``
     - frames every 576 lane cycles. Before frame 2 one lane alone sends two
       or three short frames of 30 to 47 valid symbols (40 and 40, 30, 47
       and 40, or 47, 47 and 33, on lane 2, lane 0 or lane 3), so its frame
       2 starts 80 to 127 lane cycles after the other lanes'
     - frames 0, 1, 3 and 4 out and frame 2 not, ``FRAMES_DROPPED`` one
       more than the short frames before frame 3 and at the end, no lane
       ever held out
   * - ``+test=far_slipped``
     - one lane sends a short frame of 30, 40 or 47 symbols at frame 2's
       start and its frame 2 right after it, and another lane starts frame 2
       alone 55, 60 or 70 lane cycles after the first lanes, inside the
       window that the short frame restarted
     - frames 0, 1, 3 and 4 out, ``FRAMES_DROPPED`` 2, no lane ever held out

Invariants
==========

``tb/checks/sdd_invariants.sv`` binds checkers into the FIFOs, the sequencer
and the write crossbars for RTL simulation only, outside the synthesized
sources, because gate-level runs start from random register values, where no
register tells the time before the first reset apart. Each checker is armed
once its reset has been seen low. ``make check-invariants`` compiles the main
bench with them and runs all twelve of its runs, and CI runs it.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Invariant
     - Planted fault (sign-off ``[[fault]]``)
   * - ``sdd_async_fifo``
     - neither side sees more than 8 words, and the write pointer, as the
       read side sees it, is zero at some cycle of every read-side reset,
       so a reset of either side empties the FIFO
     - ``fifo_write_core_reset``: the write sides ignore the core reset.
       Caught in ``+test=resets`` with ``+reset=core``, ``rejoin`` and
       ``holdout`` and in ``+test=erase``
   * - ``sdd_frame_seq``
     - a lane's writer, pending slot and reservation point at exactly the
       open slots that it joined and has not finished, one each at most, a
       first-count step never comes in the cycle of a frame-start word, and
       the slot being read is READING
     - ``sequencer_writer_kept``: a writer is kept when its slot is dropped.
       Caught in six runs. ``first_count_late``: the first count steps at
       block index 18, near the first word. Caught in ``+test=random`` with
       ``+seed=2``
   * - ``sdd_write_xbar``
     - no bank is written and read at one address in one cycle
     - ``xbar_read_slot``: reads address the slot being written. Caught in
       every run

Each planted fault is a patch in ``tests/faults``, and the sign-off check
``faults`` applies it to a copy of the project and expects
``make check-invariants`` to fail with the checker's message.
