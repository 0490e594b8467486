Release 2.3: frame starts far apart after short frames, REVISION 4
==================================================================

Release 2.2 let frame starts 60 or more lane cycles apart leave as one
frame after short frames on one lane, and its die read ``REVISION`` 3
(*Balakar-SDD design review*, J1 to J3). This record gives the cause and
fix, the layouts of the mended top that decided the clock setting, and the
release run: one clean ``make signoff`` of commit d7939d8 on a fresh clone
with the release bars, followed by the own checks of both levels at both
grades.

Cause and fix
-------------

Release 2.2's sequencer restarted a slot's join window whenever a lane that
gave up a short frame took the slot back having given up as many places as
any lane, and completed the slot once all four lanes had written it. When
one lane alone sends short frames, that lane always leads the count, so each
of its short frames restarted the window of a slot that the other lanes had
filled with whole frames, and its late whole frame completed the slot. With
two short frames of 40 symbols, frame starts 80 lane cycles apart left as one
frame; with a slipped lane joining the window that another lane's short
frame restarted, 60.

Release 2.3 keeps release 2.2's rules and adds one. Every lane keeps the age
of its latest frame start (young for the same 55 cycles as a slot), and
every slot notes which lanes' latest starts went into it. When a lane joins
or takes back a slot, each other lane of the slot whose part there is not
young, or not its latest start, is marked too old. The lane's own next
frame clears the mark if it takes the slot back; otherwise the slot never
completes and expires with its window. The counts of given-up places, the
window restart and the drop counting are unchanged, so every earlier run
passes as before. The first form tried, a per-lane count of frames lagged
behind the slot's latest move, failed ``oldest_slot`` and ``short_one``
(lanes that join for the first time after another lane's lone short frame
never caught up) and was not kept.

==========================  ===============================  ===========================
Run of the directed bench   Release 2.2                      Release 2.3
==========================  ===============================  ===========================
``+test=far_short``         6 of 6 cases deliver frame 2,    frames 0, 1, 3, 4 out,
                            ``FRAMES_DROPPED`` one short     short frames and slot
                                                             counted
``+test=far_slipped``       5 of 5 cases deliver frame 2,    frames 0, 1, 3, 4 out,
                            ``FRAMES_DROPPED`` 1             ``FRAMES_DROPPED`` 2
``+test=status_commit``     ``REVISION`` 3                   ``REVISION`` 4
==========================  ===============================  ===========================

The reference model follows the same rule (``FarJoinTest``). Its counts of
given-up places now compare for equality at the start of the cycle, as the
sequencer does; the former form missed the move at the 3-bit wrap and
counted 7 drops for eight short frames where the RTL counts 16.

The layouts
-----------

The partition's netlist came out of synthesis byte for byte as release
2.0's, so its layout is release 2.0's (DEF 273888110d60). The top's
synthesis grew by 274 cells (13,948 to 14,222 in sign-off's count) and its
core chain by 60 flops. The top was laid out from the new RTL with release
2.2's scripts first, all at ``THREADS=8``:

==================================  ============  ============  ===========  ================
Layout                              Lane 0 lead,  Lane 0 lead,  Insertion    Outcome
                                    estimate FF   routed FF     routed SS
==================================  ============  ============  ===========  ================
release 2.2's settings              40.4 ps       22.6 ps       332.4 ps     bank stage fails
lane 0's tap behind a BUFx12f       49.5 ps       23.4 ps       331.9 ps     bank stage fails
lane 0's tap behind a BUFx4         54.4 ps       25.0 ps       340.2 ps     bank stage fails
tap aim 325 ps (kept)               52.6 ps       30.1 ps       329.5 ps     passes
the same, centre stage BUFx4        61.0 ps       n/a           n/a          30 router faults
==================================  ============  ============  ===========  ================

In the first layout lane 1's bank lead at SS was met by a tap stage on its
stripe, which the new registers had made late enough that the stage still
fitted the insertion aim of 330 ps (latest register 328.6 ps on the
estimate). Lane 1 therefore stayed on the centre node instead of taking the
spine repeater's output, as it did in release 2.2. With less load on the
spine net, the wire from the spine repeater to the centre node fell from
24.7 to 11.0 ps at FF on the estimate, and every register behind the centre
node came 16 ps earlier. Lane 0's banks are fed from the spine repeater's
input, so they lost that much lead, and the routed bank stage has no edit
for a fed lane.

Delaying lane 0's own tap raised the estimate but hardly the routed lead,
because the lead is taken against the mean over all core-clock registers,
which one stripe of 369 moves by about a fifteenth of its delay. Those two
tries, a loop in the clock script with an insertion aim of its own, are not
kept in the tree. With the tap aim at 325 ps the stage on stripe 1 is
refused, lane 1 takes the spine repeater's output with no delay stage, and
lane 0's banks lead by 30.1 ps at FF once routed. A centre delay stage of
BUFx4 instead of BUFx4f gave 61.0 ps on the estimate but left 30 faults that
the router could not clear (shorts and spacing on M4), and was dropped.

Before the release run, ``signoff run --only size,placement,routing
--record`` renewed the size and wire figures of both top configurations in
``runs/signoff.csv`` on the kept layout, since the synthesized cells rose by
2.0%, past the record check's 2%.

Command and build
-----------------

On a fresh clone of commit d7939d8, with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release RUN=24

The whole target took 75.2 minutes. The build repeated the kept layout's
DEFs byte for byte (SHA-256): ``sdd_lane`` 273888110d60, ``sdd_top``
bf8fbfbbf413. The routed bank clock stage made no edit and passed its exit
check.

Sign-off
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane_grade2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  faults       4 of 4 items passed, 88 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top: 32 passed; not applicable: antenna, rebuilt
    PASS  faults       4 of 4 items passed, 90 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top_grade2: 32 passed; not applicable: antenna, rebuilt

==========================  =============  =============  =============  ==============
Figure                      sdd_lane       sdd_lane_g2    sdd_top        sdd_top_g2
==========================  =============  =============  =============  ==============
setup at SS, func           +100.7 ps      +42.7 ps       +74.6 ps       +22.6 ps
setup at SS, shift          +6,029.2 ps    +6,029.2 ps    +200.3 ps      +200.3 ps
hold at FF, both modes      +11.9 ps       +11.9 ps       +12.0 ps       +12.0 ps
workload power at TT        15.88 mW       16.76 mW       189.04 mW      199.92 mW
goal                                                      189.2 mW       200.7 mW
static drop, worse net      0.242%         0.255%         1.245%         1.318%
mutants, own bench          86.7% / 70%    86.7% / 70%    86.7% / 75%    86.7% / 75%
==========================  =============  =============  =============  ==============

Against release 2.2 (run 23) the top gained 3.2 ps of func setup at both
grades and 2.5 ps of hold at FF, and its power rose by 0.01 mW at both
grades, which leaves 0.16 mW under the goal at grade 1.

The top's worst setup path at grade 2 runs from lane 0's FIFO into a slot's
too-old mark::

    Startpoint: u_fifo0.rd_valid$_SDFF_PP0_
    Endpoint: u_seq.too_old[10]$_SDFFE_PP0P_
    0.3270 ^ u_fifo0.rd_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    1.1182 ^ u_seq.too_old[10]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    1.1664 ^ u_seq.too_old[10]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
             -0.0270    1.1394   clock uncertainty
              0.0339    1.1732   clock reconvergence pessimism
                        1.1408   data required time
                        0.0226   slack (MET)

Own checks
----------

``make signoff`` ran every own check after the sign-off runs
(``signoff-scripts``) with ``RUN=24``, and all passed: 266 items, none
failed. At both grades, on the one layout:

* Bank lead at FF after derates: every pin 30.0 ps or more (lane 0's
  ``u_bank0`` read clock; lanes 1 to 3 41.2, 37.6 and 38.3 ps at least),
  each macro within 5.8 ps of its input registers, the group 88.3 ps early at
  SS, the cross-check against the timer 0.6 ps apart.
* ``core_clk`` insertion 329.5 ps and skew 9.4 ps at SS; lane clocks 410.6
  to 418.2 ps and 19.9 to 32.9 ps.
* SLVT 0% at both levels; hold cells 185 in the partition (0.42%) and 307 at
  the top (0.58%, own target 2%).
* Drop of both levels: VDD 1.463% at grade 1 and 1.549% at grade 2, against
  3%.
* Flat timing: setup +66.7 ps at grade 1 and +14.7 ps at grade 2, into
  ``u_seq.too_old[10]``, hold +7.3 ps (lane 0's scan output), both modes.
* Scan shift of every chain (0 to 15 of 869 and 870 flops, 16 to 19 of 800,
  20 of 1,973 inverted, 21 of 362 not inverted), and the four-state reset run
  of the RTL and both netlists.

The generated tables (``doc/offsets.rst``, ``doc/hold_buffers.rst``,
``doc/power.rst``, ``doc/power_grade2.rst``) come from this run. The top's
own workload power is 77.5 mW at grade 1's clocks and 81.7 mW at grade 2's,
against the aim of 70.0 mW (``signoff/pending``).

Layout
------

.. image:: ../doc/images/sdd_top.png
   :width: 160px
   :alt: Routed top of release 2.3 (run 24)

What failed or was not run
--------------------------

* Nothing failed in the release run. The layouts before it failed as the
  table above gives.
* At a release the mutant check counts the design's own bench alone. A run
  of the mutant check without the release bars on the kept layout's RTL
  (``signoff run --only mutants``) caught 27 of the top's 30 mutants and 15
  of its 20 control mutants with the directed benches. Its survivors carry
  release 2.2's eight survivors' changes word for word (control 96, 104 and
  108 are now 97, 105 and 109, since a mutant of the new start-age logic,
  caught by the main bench, took number 96). Which slot survivor 105
  mutates was not read again in the mutated netlist.
* The rule deck ran on the windows that sign-off draws.
* Lane 0's banks lead by 30.0 ps at FF, at the bound, and the top's worst
  setup path at grade 2 is +22.6 ps in sign-off (+14.7 ps flat). The top's
  power is 0.16 mW under its goal at grade 1.
* CI (``.ci/run``) ran on a fresh clone of commit 6178d3d, before the
  clock setting and the record commits, with an empty ``HOME`` and
  ``THREADS=4``: 15 passed, 0 failed.
