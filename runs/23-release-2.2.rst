Release 2.2: short frames and REVISION
======================================

Release 2.1 lost a whole frame after frames that ended early, and its die
read ``REVISION`` 2 like release 2.0's (*Balakar-SDD design review*, S1 to
S6). This record gives the cause and fix, the first layouts of the mended
top, and the release run: one clean ``make signoff`` of commit 8a52108 on a
fresh clone with the release bars, followed by the own checks of both
levels at both grades.

Cause and fix
-------------

Release 2.1 joined or opened a slot at each step of a lane's frame-start
count. A frame that ended before block index 10 took a place like a whole
frame, and the lane's next frame start dropped that slot at once. With
lanes 1 to 3 a few lane cycles behind lane 0, their own one-symbol frames
then joined the slot of lane 0's whole frame, and their whole frame starts
dropped it. Short frames of 11 to 19 symbols failed the same way when lanes
1 to 3 were further behind than the short frame was long, and a burst of
four frame starts made the 2-bit count that paired a first word with its
reservation wrap.

A first form of the mend left a slot dropped for a short frame open to the
other lanes' joins until its window ended, and let frames that ended before
block index 10 give up their place. The directed bench of the fourth slot
failed on it: lane 0 sends 11 symbols and then its whole frame 2, lanes 1 and
2 start only their whole frame 2, 3 lane cycles after lane 0's, and they
joined the dropped slot (frames 0 and 1 out instead of 0 to 2). That form was
simulated only.

In release 2.2 every short frame gives up its place. The lane interface adds
two 1-bit Gray counts, one stepped at block index 10 and one at index 137, so
the sequencer knows at a lane's next frame start whether the frame it ends
was whole. A short frame's reservation, pending slot or writer is cleared,
the lane leaves the slot and, while the slot is young, takes it again, so the
next frame writes over the short frame's words. The first lane to give up
one more place in a slot than any before it counts the short frame in
``FRAMES_DROPPED`` and restarts the slot's window. The first count also
turns the reservation into a pending slot that the frame's first word takes,
so the FIFO carries no tag.

==========================  ===============================  ===========================
Run of the directed bench   Release 2.1                      Release 2.2
==========================  ===============================  ===========================
``+test=short_one``         7 of 9 cases lose frame 2,       frames 0 to 4 out,
                            ``FRAMES_DROPPED`` 3 or 4        ``FRAMES_DROPPED`` 1
``+test=short_long``        frame 2 lost for short frames    frames 0 to 4 out,
                            of 11 to 19 symbols              ``FRAMES_DROPPED`` 1
``+test=short_burst``       frame 2 lost, 6 or 14 dropped    frames 0 to 4 out, 4
                                                             dropped
``+test=oldest_slot``       frames 0, 3, 4 out, 2 dropped    frames 0, 2, 3, 4 out, 1
                                                             dropped
``+test=status_commit``     ``REVISION`` 2                   ``REVISION`` 3
==========================  ===============================  ===========================

The reference model follows the same rules, and its new scenarios
(``ShortFrameTest``) fail on release 2.1's model.

The first layouts
-----------------

The partition's netlist came out of synthesis byte for byte as release
2.0's, so its layout is release 2.0's (DEF 273888110d60). The top was laid
out twice from its new RTL with release 2.1's scripts and settings.

* In the first layout the worst setup path at grade 2 ran from the start
  count's synchronizer through the choice of the oldest young slot into a
  slot's count of given-up places and its age, +13.4 ps by the flow's
  extraction. A lane that gave up its place looked for the oldest young slot
  like any other frame start.
* The lane now takes the slot it gave up straight back while that slot is
  young, without the search, which changes no outcome of the benches, and
  the slot choice of the other lanes no longer waits for the give-up. In the
  second layout (DEF 9ceeefc66ce2) the worst path at grade 2 runs from a
  slot's joined lanes to another slot's state, +12.8 ps by the flow's
  extraction.

A whole sign-off run of each top configuration on the second layout passed
every check but two. ``levels`` failed because the partition's reports
predate the top's new RTL, which the partition's sign-off reads too, and
``record`` on three figures that the new logic moves (synthesized cells
13,510 to 13,948, cell area 3,382.2 to 3,453.1 um2, wire 179,066 to 182,666
um). ``signoff run --only size,placement,routing --record`` renewed them in
``runs/signoff.csv`` for both configurations. The own checks, run on that
build, all passed. Its mutant check left eight survivors, three of them new
(23, 92 and 104, see the test plan). A run with one-symbol frames in three
slots in turn (``+test=short_rotation``) was added after it, and a search of
the model for a stimulus that opens the fourth slot found only one outside
the port rules (design review, S6).

Command and build
-----------------

On a fresh clone of commit 8a52108, with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release RUN=23

The whole target took 68.9 minutes, with CI's run of the same commit
(``THREADS=4``) sharing the machine for the first 18 of them. The build
repeated the second layout's DEFs byte for byte (SHA-256): ``sdd_lane``
273888110d60, ``sdd_top`` 9ceeefc66ce2. The routed bank clock stage made no
edit and passed its exit check.

Sign-off
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane_grade2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  faults       4 of 4 items passed, 59 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top: 32 passed; not applicable: antenna, rebuilt
    PASS  faults       4 of 4 items passed, 69 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top_grade2: 32 passed; not applicable: antenna, rebuilt

The top's ``faults`` check planted each of the four faults of
``tests/faults``, the late first count among them, and saw ``make
check-invariants`` fail with the checker's message.

==========================  =============  =============  =============  ==============
Figure                      sdd_lane       sdd_lane_g2    sdd_top        sdd_top_g2
==========================  =============  =============  =============  ==============
setup at SS, func           +100.7 ps      +42.7 ps       +71.4 ps       +19.4 ps
setup at SS, shift          +5,993.9 ps    +5,993.9 ps    +141.8 ps      +141.8 ps
hold at FF, both modes      +11.9 ps       +11.9 ps       +9.5 ps        +9.5 ps
workload power at TT        15.88 mW       16.76 mW       189.03 mW      199.91 mW
goal                                                      189.2 mW       200.7 mW
static drop, worse net      0.242%         0.255%         1.245%         1.318%
mutants, own bench          86.7% / 70%    86.7% / 70%    86.7% / 75%    86.7% / 75%
==========================  =============  =============  =============  ==============

Against release 2.1 (run 22) the top lost 7.5 ps of func setup at both
grades, 0.5 ps of hold at FF and 58.5 ps of shift setup, and its power rose
by 0.21 mW at grade 1, which leaves 0.17 mW under the goal.

The top's worst setup path at grade 2 runs inside the sequencer, from a
slot's joined lanes through the choice of a slot to open to another slot's
state::

    Startpoint: u_seq.joined[0]$_SDFF_PP0_
    Endpoint: u_seq.state[3]$_SDFFE_PP0P_
    0.3307 ^ u_seq.joined[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1.1229 ^ u_seq.state[3]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    1.1689 ^ u_seq.state[3]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
             -0.0270    1.1419   clock uncertainty
              0.0340    1.1759   clock reconvergence pessimism
                        1.1424   data required time
                        0.0194   slack (MET)

Own checks
----------

``make signoff`` ran every own check after the sign-off runs
(``signoff-scripts``) with ``RUN=23``, and all passed: 266 items, none
failed. At both grades, on the one layout:

* Bank lead at FF after derates: every pin 31.9 ps or more (lane 0; lanes 1
  to 3 42.2, 37.7 and 40.3 ps at least), each macro within 5.1 ps of its
  input registers, the group 90.3 ps early at SS, the cross-check against
  the timer 1.5 ps apart.
* ``core_clk`` insertion 331.6 ps and skew 6.6 ps at SS; lane clocks 398.2
  to 426.8 ps and 14.9 to 32.8 ps.
* SLVT 0% at both levels; hold cells 185 in the partition (0.42%) and 92 at
  the top (0.22%, own target 2%).
* Drop of both levels: VDD 1.464% at grade 1 and 1.549% at grade 2, against
  3%.
* Flat timing: setup +64.8 ps at grade 1 and +12.8 ps at grade 2, on the
  sequencer path above, hold +10.4 ps, both modes.
* Scan shift of every chain (0 to 15 of 869 and 870 flops, 16 to 19 of 800,
  20 of 1,913 inverted, 21 of 362 not inverted), and the four-state reset run
  of the RTL and both netlists.

The generated tables (``doc/offsets.rst``, ``doc/hold_buffers.rst``,
``doc/power.rst``, ``doc/power_grade2.rst``) come from this run. The top's
own workload power is 77.5 mW at grade 1's clocks and 81.7 mW at grade 2's,
against the aim of 70.0 mW (``signoff/pending``).

Layout
------

.. image:: ../doc/images/sdd_top.png
   :width: 160px
   :alt: Routed top of release 2.2 (run 23)

What failed or was not run
--------------------------

* Nothing failed in the release run. On the same DEFs the two tops' runs
  without the release bars failed only ``record`` and ``levels``, as given
  above.
* At a release the mutant check counts the design's own bench alone. With
  the directed benches, sign-off caught 27 of the top's 30 mutants and 15
  of its 20 control mutants in the run before this one; of the eight
  survivors, the five older ones change no port in any run and the three
  new ones sit in slot 3, which no run opens, or in slot 1's age order,
  which no run needs (``doc/test_plan.rst``). ``+test=short_rotation`` was
  not yet part of that count.
* A stimulus that breaks the 32-cycle rule, with a short frame on one lane,
  joins frame starts 80 lane cycles apart (design review, S6). It is not a
  run of the benches.
* The rule deck ran on the windows that sign-off draws (114 of the top's
  570, 36 of the partition's 81).
* CI (``.ci/run``) on a fresh clone of commit 8a52108 with an empty
  ``HOME`` and ``THREADS=4``, beside this run: 15 passed, 0 failed, in 18.1
  minutes.
* Lane 0's banks keep 1.9 ps over the bank lead's bound, and the top's
  worst setup path at grade 2 +19.4 ps in sign-off (+12.8 ps flat).
