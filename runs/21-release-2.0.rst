Release 2.0: one die for both speed grades
==========================================

This is the release run of release 2.0: one clean ``make signoff`` of
commit fc2b345 on a fresh clone, with ``build/`` empty, ``THREADS=8`` and
the release bars, followed by the own checks of both levels at both
grades. The layouts are those of run 20 (*Lane 2's bank lead: cause and
fix, and the closed layouts of release 2.0*), built again from the commit.

Command and build
-----------------

On a fresh clone of commit fc2b345, with an empty ``build/``::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release RUN=21

``SIGNOFF_FLAGS=--release`` makes each of the four sign-off runs ``signoff
run --release``, so the release bars and the ``record`` comparison with
``runs/signoff.csv`` (written by run 20) apply to all four. The whole target
took 73.5 minutes: both levels to GDS, views and pictures in about 10
minutes, the partition's two sign-off runs side by side in 23 minutes, the
top's two in 40, then the power breakdowns and the own checks. The build
repeated run 20's DEFs byte for byte (SHA-256): ``sdd_lane`` 273888110d60,
``sdd_top`` e7cbfd005fc1. The routed bank clock stage made no edit and
passed its exit check, and the layout picture equals run 20's.

Sign-off
--------

::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS sdd_lane_grade2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top_grade2: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdd_top: 31 passed; not applicable: antenna, rebuilt, faults

Each ``report.json`` carries ``"release": true`` and lists nothing as not
run. The figures equal run 20's:

==========================  =============  =============  =============  ==============
Figure                      sdd_lane       sdd_lane_g2    sdd_top        sdd_top_g2
==========================  =============  =============  =============  ==============
setup at SS, func           +100.7 ps      +42.7 ps       +78.7 ps       +26.7 ps
setup at SS, shift          +5,993.9 ps    +5,993.9 ps    +207.1 ps      +207.1 ps
hold at FF, both modes      +11.9 ps       +11.9 ps       +12.0 ps       +12.0 ps
workload power at TT        15.88 mW       16.76 mW       188.48 mW      199.33 mW
goal                                                      189.2 mW       200.7 mW
static drop, worse net      0.242%         0.255%         1.243%         1.315%
mutants, own bench          86.7% / 70%    86.7% / 70%    90.0% / 80%    90.0% / 80%
==========================  =============  =============  =============  ==============

At a release the mutant check counts the design's own bench alone, which
catches 27 of the top's 30 mutants (run 20 without the bars: 28 with the
directed bench).

Own checks
----------

``make signoff`` ran every own check after the sign-off runs
(``signoff-scripts``) with ``RUN=21``, and all passed: 266 items, none
failed. At both grades, on the one layout:

* Bank lead at FF after derates: every pin 33.0 ps or more (lane 0 33.0 to
  34.4 ps, lanes 1 to 3 40.1 ps or more), each macro within 5.4 ps of its
  input registers, the group 93.8 ps early at SS, the cross-check against
  the timer 1.4 ps apart.
* ``core_clk`` insertion 339.4 ps and skew 15.9 ps at SS; lane clocks 410.6
  to 440.0 ps and 15.7 to 40.3 ps.
* SLVT 0% at both levels; hold cells 185 in the partition (0.42%) and 58 at
  the top (0.16%, own target 2%).
* Drop of both levels: VDD 1.461% at grade 1 and 1.547% at grade 2 (with
  3.2 mW a bank), against 3%.
* Flat timing: setup +70.7 ps at grade 1 and +18.7 ps at grade 2, hold
  +10.0 ps, both modes.
* Scan shift of every chain (0 to 15 of 869 and 870 flops, 16 to 19 of 792,
  20 of 1,745 inverted, 21 of 362 not inverted), and the four-state reset run
  of the RTL and both netlists.

The generated tables (``doc/offsets.rst``, ``doc/hold_buffers.rst``,
``doc/power.rst``, ``doc/power_grade2.rst``) come from this run and differ
from run 20's only in the run's number. The top's own workload power is
77.0 mW at grade 1's clocks and 81.1 mW at grade 2's, against the aim of
70.0 mW (``signoff/pending``).

Worst paths at grade 2
----------------------

The partition, sign-off's worst setup path at SS (``func``), a path-metric
difference into the late decision registers::

    Startpoint: g_engine[3].u_engine.bm_restart$_DFF_P_
    Endpoint: g_engine[3].u_engine.dec_difference[20]$_DFF_P_
                                            1.2382   data arrival time
                                 -0.0310    1.2865   clock uncertainty
                                  0.0161    1.3026   clock reconvergence pessimism
                                            1.2810   data required time
                                            0.0427   slack (MET)

The top, inside the frame sequencer. Its capture clock arrives 54.7 ps
before the launch clock (early against late arrival), 15.2 ps after the
pessimism credit::

    0.3310 ^ u_seq.state[4]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
    1.1187 ^ u_seq.older[11]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
    1.1643 ^ u_seq.older[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
             -0.0270    1.1373   clock uncertainty
              0.0395    1.1768   clock reconvergence pessimism
                        1.1453   data required time
                        0.0267   slack (MET)

Layout
------

.. image:: ../doc/images/sdd_top.png
   :width: 160px
   :alt: Routed top of release 2.0 (run 21)

What failed or was not run
--------------------------

* Nothing failed. The four runs were the release runs themselves; no
  separate run without the release bars was made on this build (run 20's
  four runs without them, on the same DEFs, passed).
* The rule deck ran on the windows that sign-off draws (114 of the top's
  570, 36 of the partition's 81).
* CI (``.ci/run``) ran on a fresh clone of the same commit with an empty
  ``HOME`` and ``THREADS=4`` beside this run: 14 passed, 0 failed in 14.0
  minutes.
* The top's worst setup path at grade 2 keeps +26.7 ps in sign-off
  (+18.7 ps flat), after the power recovery; lane 0's banks keep 3.0 ps
  over the bank lead's bound.
