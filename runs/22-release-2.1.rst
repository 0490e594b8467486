Release 2.1: the sequencer and ring repairs
===========================================

Release 2.0 broke three promises of *Balakar-SDD interface* at the ports
(*Balakar-SDD design review*, F1 to F3). This record gives the cause and fix
of each, the first build of the repaired top, and the release run: one
clean ``make signoff`` of commit 5c93f28 on a fresh clone with the release
bars, followed by the own checks of both levels at both grades.

Cause and fix
-------------

The sequencer joined or opened a slot when a lane's frame-start word left
its FIFO. The partition emits that word at the step of block index 10, so
each valid gap before that index delayed it by its own length and moved the
join window. With frames every 264 lane cycles, lane 2 starting frame 2 32
lane cycles late with a gap of 20 before any index from 1 to 10 missed the
window and was held out (``HELD_OUT`` 0x4, frames 3 and 4 dropped), and
lane 1 starting 60 cycles early with two gaps of 25 joined a frame it must
never join. Each lane interface now counts its accepted frame starts in a
2-bit Gray count that crosses into the core by a two-flop synchronizer.
Every step joins or opens a slot as before and reserves it, and the frame's
first word, which carries the count noted at block index 10 through the FIFO,
binds to that reservation.

When a lane was reset, or held out by a gap, after its frame start had gone
into a slot and before the other lanes' frame starts arrived, the slot was
dropped with the lanes that had joined it still aligned. The rest of the
frame opened a new slot, and its expiry held those lanes out (``HELD_OUT``
0x2 after a reset of lane 0 27 to 39 lane cycles into the frame, with lanes
2 and 3 30 cycles late). A slot dropped for a lost lane now takes the
alignment of every lane that had joined it. Since the frame start now
comes before the short frame is found at the first word, a slot also
forgets that its opener was aligned once the opener loses alignment.

``STATUS`` built ``TRANSFER`` from the queued register, which the take of a
commit sets only at the end of its ring cycle, while commit pending already
read the state after the take, so a read in that cycle answered 0x2000. The
take now shows in ``TRANSFER``, and the read answers 0x20F0.

Each fault has a run of the directed bench ``sdd_frame_rules_tb`` that fails
on release 2.0's RTL and passes on release 2.1's, and the reference model has
five scenarios that fail on its previous version.

==========================  ==============================  ==========================
Case                        Release 2.0                     Release 2.1
==========================  ==============================  ==========================
``+test=gap_window``        frames 0, 1 out, ``HELD_OUT``   frames 0 to 4 out, nothing
                            0x4                             dropped or held out
``+test=gap_window_far``    frame 2 out with lane 1         frame 2 dropped and counted
``+test=reset_holdout``     ``HELD_OUT`` 0x2, frames 3 to   no lane held out, frames
                            5 dropped                       3 to 5 out
``+test=gap_holdout``       ``HELD_OUT`` 0x3                ``HELD_OUT`` 0x1
``+test=status_commit``     0x2000 after the write          0x20F0 after the write
==========================  ==============================  ==========================

The first layout
----------------

The partition's netlist came out of synthesis byte for byte as release
2.0's, so its layout is release 2.0's (DEF 273888110d60). The top was laid
out again from its new RTL with release 2.0's scripts and settings, and the
flow's extraction gave +16.8 ps of setup at SS at grade 2 and +10.3 ps of
hold at FF. The routed bank clock stage made no edit: its least leads at FF
were 32.7, 42.2, 48.3 and 44.9 ps for lanes 0 to 3.

A whole sign-off run of each top configuration on that layout (DEF
f7c12bedd008) passed every check but two. ``record`` failed on five figures
that the new logic moves by more than 2% or a count (synthesized cells 13,131
to 13,510, cell area, timed and excepted endpoints, wire length), and
grade 2's ``crossings`` failed on the four frame-start counts, which only
grade 1's configuration listed. Both configurations now list them, and
``signoff run --only size,placement,routing,constrained,exceptions
--record`` renewed those figures in ``runs/signoff.csv`` for both (grade 2's
crossings passed in that run).

Command and build
-----------------

On a fresh clone of commit 5c93f28, with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release RUN=22

``SIGNOFF_FLAGS=--release`` makes each of the four sign-off runs ``signoff
run --release``, so the release bars and the ``record`` comparison with
``runs/signoff.csv`` apply to all four. The whole target took 93.2 minutes:
both levels to GDS, views and pictures in about 10 minutes, the partition's
two sign-off runs side by side in about 30, the top's two in about 50 (the
CI run of the previous commit shared the machine for part of it), then the
power breakdowns and the own checks. The build repeated the first layout's
DEFs byte for byte (SHA-256): ``sdd_lane`` 273888110d60, ``sdd_top``
f7c12bedd008, and the partition's is release 2.0's. The routed bank clock
stage made no edit and passed its exit check.

Sign-off
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane_grade2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  faults       3 of 3 items passed, 76 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top: 32 passed; not applicable: antenna, rebuilt
    PASS  faults       3 of 3 items passed, 74 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top_grade2: 32 passed; not applicable: antenna, rebuilt

Each ``report.json`` carries ``"release": true`` and lists nothing as not
run. The top's ``faults`` check now has entries: it planted each of the
three faults of ``tests/faults`` in a copy and saw ``make
check-invariants`` fail with the checker's message.

==========================  =============  =============  =============  ==============
Figure                      sdd_lane       sdd_lane_g2    sdd_top        sdd_top_g2
==========================  =============  =============  =============  ==============
setup at SS, func           +100.7 ps      +42.7 ps       +78.9 ps       +26.9 ps
setup at SS, shift          +5,993.9 ps    +5,993.9 ps    +200.3 ps      +200.3 ps
hold at FF, both modes      +11.9 ps       +11.9 ps       +10.0 ps       +10.0 ps
workload power at TT        15.88 mW       16.76 mW       188.82 mW      199.68 mW
goal                                                      189.2 mW       200.7 mW
static drop, worse net      0.242%         0.255%         1.244%         1.317%
mutants, own bench          86.7% / 70%    86.7% / 70%    90.0% / 80%    90.0% / 80%
==========================  =============  =============  =============  ==============

Against release 2.0 (run 21) the top lost 2.0 ps of hold at FF and 6.8 ps
of shift setup, and gained 0.2 ps of func setup at both grades. Its power
rose by 0.34 mW at grade 1, which leaves 0.38 mW under the goal.

The top's worst setup path at grade 2 runs inside the sequencer, from a
lane's reservation to a slot's record of its opener's alignment::

    Startpoint: u_seq.reserved[15]$_SDFFE_PP0P_
    Endpoint: u_seq.opener_aligned[0]$_SDFFE_PP0P_
    0.3293 ^ u_seq.reserved[15]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    1.1330 v u_seq.opener_aligned[0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    1.1678 ^ u_seq.opener_aligned[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
             -0.0270    1.1408   clock uncertainty
              0.0398    1.1807   clock reconvergence pessimism
                        1.1600   data required time
                        0.0269   slack (MET)

Own checks
----------

``make signoff`` ran every own check after the sign-off runs
(``signoff-scripts``) with ``RUN=22``, and all passed: 266 items, none
failed. At both grades, on the one layout:

* Bank lead at FF after derates: every pin 32.7 ps or more (lane 0; lanes 1
  to 3 42.2, 48.3 and 44.9 ps at least), each macro within 5.7 ps of its
  input registers, the group 96.8 ps early at SS, the cross-check against
  the timer 1.0 ps apart.
* ``core_clk`` insertion 340.9 ps and skew 19.7 ps at SS; lane clocks 410.6
  to 430.2 ps and 14.8 to 37.8 ps.
* SLVT 0% at both levels; hold cells 185 in the partition (0.42%) and 63 at
  the top (0.18%, own target 2%).
* Drop of both levels: VDD 1.463% at grade 1 and 1.548% at grade 2, against
  3%.
* Flat timing: setup +68.8 ps at grade 1 and +16.8 ps at grade 2, on the
  sequencer path above, hold +10.3 ps, both modes.
* Scan shift of every chain (0 to 15 of 869 and 870 flops, 16 to 19 of 814,
  20 of 1,817 inverted, 21 of 362 not inverted), and the four-state reset run
  of the RTL and both netlists.

The generated tables (``doc/offsets.rst``, ``doc/hold_buffers.rst``,
``doc/power.rst``, ``doc/power_grade2.rst``) come from this run. The top's
own workload power is 77.3 mW at grade 1's clocks and 81.5 mW at grade 2's,
against the aim of 70.0 mW (``signoff/pending``).

Layout
------

.. image:: ../doc/images/sdd_top.png
   :width: 160px
   :alt: Routed top of release 2.1 (run 22)

What failed or was not run
--------------------------

* Nothing failed in the release run. The four runs were the release runs
  themselves; on the same DEFs the two tops' runs without the release bars
  failed only ``record`` and grade 2's ``crossings``, as given above.
* At a release the mutant check counts the design's own bench alone. With
  both directed benches, sign-off catches 28 of the top's 30 mutants and 17
  of its 20 control mutants; the five that survive change no port in any
  run (``doc/test_plan.rst``, What is not covered).
* The rule deck ran on the windows that sign-off draws (114 of the top's
  570, 36 of the partition's 81).
* ``REVISION`` stays 2, since the locked testbench checks it, so release
  2.1's die reads as release 2.0's.
* CI (``.ci/run``) on a fresh clone of commit 909963a, which adds only the
  directed bench's new cases to the release commit, with an empty ``HOME``
  and ``THREADS=4``, beside this run: 15 passed, 0 failed.
* Lane 0's banks keep 2.7 ps over the bank lead's bound, and the top's
  worst setup path at grade 2 +26.9 ps in sign-off (+16.8 ps flat).
