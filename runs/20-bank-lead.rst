Lane 2's bank lead: cause and fix, and the closed layouts of release 2.0
========================================================================

Run 19's top, the first built with grade 2's constraints, left lane 2's
eight bank clock pins (``u_bank8`` to ``u_bank11``) 24.4 to 26.2 ps ahead of
the core clock's registers at FF after derates, against the 30 ps of the
specification, and ``u_bank11`` 15.0 ps from its input registers against
15 ps. This run reads those clock paths stage by stage, finds two causes,
fixes the first in the clock scripts and the second with a new last
routing stage of the top, builds the top again with both, and signs off
the layouts under all four configurations with ``--record``.

Clock paths at FF
-----------------

``make bank-paths`` (``flow/sdd_top/bank_paths.tcl``) writes, for every bank
clock pin and for the register that launches its worst hold path, the clock
path from the port, with each wire's and each cell's delay apart, and
``flow/sdd_top/bank_paths.py`` sets builds side by side. Three databases
were read at FF: run 19's top after its clock tree step with the placement
estimate that the clock scripts steer by, run 19's routed top with
sign-off's FF parasitics, and release 1.3's routed top (run 18's build,
where lane 2 led by 30.6 ps) with its own sign-off parasitics.

``u_bank11.u_ram/wclk`` and its worst input register
``u_wxbar2.bank_write_enable[3]`` share the clock path down to the spine
repeater's output. Below it (late arrival for the bank pin, early for the
register, ps):

============================================  ==========  ==========  ===========
Stage below ``core_clk_spine/Y``              Estimate    Routed      Release 1.3
                                              (run 19)    (run 19)    (routed)
============================================  ==========  ==========  ===========
wire to ``bank_clock_2_delay_0``              17.1        14.9        15.0
``bank_clock_2_delay_0`` (BUFx4)              23.5        22.8        22.8
wire, ``bank_clock_2_delay_1`` (BUFx4)        0.1, 16.9   0.1, 16.9   0.1, 19.8
wire, ``bank_clock_2_delay_2`` (BUFx12f)      0.5, 11.9   0.2, 11.6   none
wire, ``bank_clock_2_east`` (BUFx12f)         1.2, 15.1   1.1, 14.9   1.0, 16.3
wire, write gate (ICGx8DC)                    6.2, 17.4   7.5, 18.1   6.1, 18.2
wire to the macro pin                         3.7         2.7         2.1
bank path below the common pin                113.6       110.7       101.5
wire to ``core_clk_centre_delay_0``           23.5        20.2        20.6
``core_clk_centre_delay_0`` (BUFx4f)          16.7        16.1        16.1
centre node, pair node, tap (wires)           12.8        11.4        11.8
centre node, pair node, tap (cells)           43.5        42.3        42.1
tree buffers below the tap (wires)            9.4         8.8         6.3
tree buffers below the tap (cells)            36.9        35.5        32.5
register path below the common pin            142.8       134.2       129.5
lead against this register                    29.2        23.5        28.0
============================================  ==========  ==========  ===========

The lead is the register's early arrival less the pin's late one, plus the
late less the early arrival at the common pin (7.9 ps on the estimate, 7.5
ps routed). Release 1.3 has two delay stages where run 19 has three, and a
different tree below tap 2, where its worst register for this pin is
``u_wxbar2.mask_q[15]``, so its figures set the same structure beside a
different trim. Lane 2's other seven pins read the same way: their bank
paths below the spine repeater are 113.3 to 113.6 ps on the estimate and
109.0 to 111.0 ps routed, their worst registers' paths 142.1 to 145.5 and
134.0 to 137.4 ps, and their leads against those registers 28.8 to 32.0 ps
on the estimate, 23.5 to 28.2 ps routed and 25.7 to 28.0 ps in release 1.3.

Cause
-----

Two things moved lane 2's pins against the registers, and the larger one
is not in the routed wires.

The clock scripts steer a lane by the mean of each pin's input registers
less the pin, both midway between early and late, and take the least over
the lane's eight pins. By that figure at FF:

=================================================  ======  ======  ======
Lane 2 less lane 0 at FF (ps)                      run 18  run 19  run 20
=================================================  ======  ======  ======
when lane 2's trim was set (the flow's log)        +15.8   +11.8   +5.3
at the end of the clock tree step, estimate        -11.9   -9.0    +5.1
routed                                             -12.2   -12.2   -0.5
=================================================  ======  ======  ======

The near lanes were trimmed one after another, each against the far
lane's lead plus ``BANK_NEAR_MARGIN`` (6 ps). Lane 3 was moved from the
centre node to the spine net and trimmed after lane 2; taking its two bank
buffers off the centre node made the centre node faster and every register
earlier, and loaded the spine net, which made the registers later against
lane 0's feed. In run 19 lane 2's lead at SS on the estimate fell from
89.6 ps, logged when its trim was set, to 71.4 to 73.0 ps, logged by the pad
step that follows lane 3's trim, and at FF lane 2 went from 11.8 ps above
lane 0 to 9.0 ps below it, all on the estimate. Run 18 shows the same (87.7 ps to
68.1 to 71.0 ps at SS). The trim was therefore set against arrivals that
the script itself changed afterwards.

The routed wires then took a further 2 to 6 ps from lane 2 against lane 0.
On the estimate the register tree is slower at FF than once routed (8.6 ps
over its 142.8 ps below the spine repeater, 3.3 ps of it on the spine
repeater's wire to the centre node's delay stage and the rest spread over
its six cells, whose input slews come out smaller), while lane 2's bank
path, five LVT cells on short wires, loses only 2.9 ps. Lane 0's feed is
mostly long wire, overestimated like the register tree, so its lead moves
little (35.7 to 33.7 ps against its worst register).

The same shifts reach the other lanes in a later build. Any lane trimmed
before the last near lane moves with that lane's move, and every near lane,
whose bank path is mostly cells, loses lead to the registers once routed:
lane 3 lost 8.5 ps against its input registers at FF from the estimate to
the routed wires in this run's build E below, and lane 1, on the spine net
without trim stages but with a pad at each gate, 3.3 ps. The far lane barely
moves. The centre node's stage moves every register alike and is not part
of either shift.

Fix
---

The order is fixed in ``flow/sdd_top/clock_offsets.tcl``: every short lane
takes its new source (the spine net, or a feed of its own) before any near
lane is trimmed, and the near lanes are trimmed in two rounds, the second
against the far lane's lead once the near lanes' first stages have left the
spine net (that first stage took 6.5 ps of lead from lane 0 in the first
build with the new order). In this run's builds C to E below lane 2 left the
clock tree step 5.1 ps above lane 0 on the estimate, where 6 ps was meant,
and came out 0.5 ps below it routed (build E), 40.1 ps ahead of the
registers by the own measure against lane 0's 33.0 ps.

What the routed wires move is measured on the routed top. A new stage
(``flow/sdd_top/bank_clock_eco.tcl``, ``make bank-sdd_top``) runs after the
top's repairs on the routed database and is its last routing step; the
final stage reads its database (``5_5_bank.odb``). It measures every bank
clock pin on the flow's extraction as the own offsets check does (mean over
the core clock's registers of register early less pin late, plus the
credit at their last common pin), and for each lane below ``BANK_LEAD_AIM``
(36 ps) it finds the lane's cells by following the pins' clock paths up to
the spine repeater's output net. The first cell below that net keeps its
place and master, since that net also drives the centre node and the other
lanes. Each later trim stage and each pad may be removed or given a
stronger master; each such edit is timed on the present extraction, the
one that brings the lane nearest above the aim within the group's bounds at
SS is made, its nets are routed again incrementally, and the next pass
measures the extracted result. The exit check then judges all 32 pins (at
least 30 ps at FF), the 16 macros against their input registers (at most
15 ps beyond the scheduled offset), the group at SS (80 to 100 ps) and each
pin there (at most 120 ps), ``core_clk`` insertion (350 ps) and skew (80 ps)
at SS, hold into the banks at FF, and the worst setup and hold under grade
2's functional constraints; ``bank_clock_check.tcl`` then checks hold into
the banks and the worst slacks in shift mode and at grade 1. The database
is handed on only if every item passes, and otherwise the build stops.

The aim of 36 ps is 30 ps plus the 6.2 ps that lane 2 lost between
release 1.3's build (30.6 ps) and run 19's (24.4 ps), whose clock scripts
were the same and whose placements differed. Lane 0, fed from the spine
repeater's input through two repeaters and no trim stage, has nothing the
stage may change, and stays below the aim (below).

The stage on run 19's routed top
--------------------------------

Run on run 19's database after its repairs (``5_4_eco.odb``), the stage
predicted seven edits of lane 2 (removing ``bank_clock_2_delay_1`` or
``bank_clock_2_delay_2``, or one of five stronger masters), removed
``bank_clock_2_delay_1`` (predicted least lead 39.2 ps), routed its two nets
again in 2 s with no router violation, and measured 39.3 ps. With no pass
allowed (``BANK_ECO_PASSES=0``) the same exit check failed 9 items on that
database (the eight pins of lane 2 and ``u_bank11``'s 15.0 ps) and wrote no
database, as it must. Before and after, on the same placement:

.. list-table::
   :header-rows: 1

   * - Figure (run 19's routed top)
     - Before
     - After
   * - lane 2 lead at FF, ``u_bank8`` to ``u_bank11``
     - 24.4 to 26.2 ps
     - 39.3 to 41.1 ps
   * - lanes 0, 1 and 3, least lead at FF
     - 32.9, 44.3, 41.1 ps
     - unchanged
   * - lane 2 lead at SS
     - 66.3 to 68.6 ps
     - 90.5 to 92.8 ps
   * - worst macro skew to its input registers at FF
     - 15.0 ps (``u_bank11``)
     - 5.6 ps (``u_bank2``)
   * - bank group lead at SS
     - 87.5 ps
     - 93.6 ps
   * - most lead of a pin at SS
     - 100.3 ps
     - 100.3 ps
   * - ``core_clk`` insertion and skew at SS
     - 339.3 ps, 15.6 ps
     - 339.3 ps, 15.6 ps
   * - hold into the banks at FF, func and shift
     - +14.2 ps, +14.2 ps
     - +23.6 ps, +23.6 ps
   * - worst setup, grade 2 and grade 1 (func)
     - +62.0 ps, +114.0 ps
     - +62.0 ps, +114.0 ps
   * - worst hold, both modes
     - +12.2 ps
     - +12.2 ps

Figures are the flow's extraction. The before column equals the own
offsets check of run 19 to the printed digit (24.4 ps, 15.0 ps, 87.5 ps,
339.3 ps).

Builds
------

Each build is ``make final-sdd_top THREADS=8`` in the working tree (about 4
minutes from placement). The partition was not built again: its DEF is run
19's (273888110d60).

* A, with the scan order below and the routed stage: the stage removed
  ``bank_clock_2_delay_1`` and took lane 2 from 25.5 to 40.3 ps (top DEF
  51e30df8dcb7).
* B, the trims after every move, one round: no edit was needed (lanes 32.7,
  44.4, 48.1 and 48.5 ps), but the near lanes were 12 ps above lane 0 on the
  estimate, since their first stages had lowered lane 0's lead after the
  aim was taken, and the group led by 99.1 ps at SS, 0.9 ps under its bound
  (d54af7515ec9).
* C, two rounds of trims (commit 80c54ce): lane 2 behind two stages and
  lane 3 behind three, no edit by the routed stage, and every item of its
  exit check met (acace1893954). Sign-off's electrical check failed on it
  at both grades (``port_buffers``: ``lane2_valid`` met an ``AND2`` with no
  buffer between), since the repairs after the clock tree had merged the
  port's buffer into that gate. The buffers on every data port's net are now
  kept (dont_touch) through the repairs of the clock tree step and of global
  routing (commit fc2f201).
* D, from commit dccb4a5: the same clock plan, no edit by the routed stage,
  ``lane2_valid`` buffered (cebb52305fa8, 3.6 minutes). Chain 20 still began
  at ``u_fifo0.rd_data[58]`` (``make paths``: +62.5 ps), since its scan input
  and output stand 1 um apart and the leaf nearest the input was also the
  last, which the first-leaf rule then skipped. The first leaf is now the
  nearest of the other leaves (commit e8e08c7).
* E, from commit e8e08c7: the same clock plan, no edit by the routed stage,
  every item of its exit check met, and chain 20 beginning at
  ``u_fifo3.rd_data[13]``, 56 um from its port behind one buffer
  (e7cbfd005fc1, 3.5 minutes). This is the layout signed off below.

Build E's bank clocks on routed wires (ps): the leads at FF as the own offsets
check gives them (``make target-offsets``, equal to the stage's figures to
0.1 ps), the leads at SS against the mean of the core clock's registers and
each macro's skew from the stage's figures:

=============  ============  ============  ======  ===========  ===========  ==========
Macro          wclk at FF    rclk at FF    Margin  wclk at SS   rclk at SS   Macro skew
=============  ============  ============  ======  ===========  ===========  ==========
``u_bank0``    33.6          33.6          3.6     99.4         99.4         2.0
``u_bank1``    33.0          33.5          3.0     98.7         99.4         4.7
``u_bank2``    34.4          34.0          4.0     100.3        99.9         5.4
``u_bank3``    34.4          34.0          4.0     100.4        100.0        3.1
``u_bank4``    44.9          45.0          14.9    99.0         99.2         4.1
``u_bank5``    44.9          44.6          14.6    99.0         98.6         4.7
``u_bank6``    44.5          45.0          14.5    98.6         99.4         4.4
``u_bank7``    45.5          45.2          15.2    100.1        99.7         5.0
``u_bank8``    40.8          41.0          10.8    92.7         92.8         1.3
``u_bank9``    41.1          41.1          11.1    93.0         92.9         3.2
``u_bank10``   40.5          40.1          10.1    92.1         91.6         1.8
``u_bank11``   40.5          40.2          10.2    92.0         91.8         3.9
``u_bank12``   41.0          41.0          11.0    83.3         83.3         4.2
``u_bank13``   41.2          41.2          11.2    83.6         83.6         3.0
``u_bank14``   41.8          41.5          11.5    84.5         84.1         3.9
``u_bank15``   41.8          41.5          11.5    84.4         83.9         2.3
=============  ============  ============  ======  ===========  ===========  ==========

Margin is the macro's lesser lead at FF less 30 ps. The group leads by
93.8 ps at SS (80 to 100), no pin by more than 100.4 ps (120), ``core_clk``
insertion is 339.4 ps and skew 15.9 ps at SS, hold into the banks at FF is
+24.0 ps in both modes, and the worst setup at SS is +18.7 ps at grade 2 and
+70.7 ps at grade 1 (flow extraction), on a path inside ``u_seq`` that the
power recovery after global routing brings down to its margin. The stage
made no edit on this build, so its before and after are the same.

The least lead of a lane has moved between builds before: lane 2 from 36.1
ps (run 16) to 30.6 ps (run 17's release 1.3) and 24.4 ps (run 19), lane 0
from 24.6 to 31.1 and 32.9 ps, lanes 1 and 3 by up to 2.4 and 3.8 ps. The
moves from run 16 to run 17 came with changed clock scripts; the 6.2 ps of
lane 2 from run 17 to run 19 came with the same clock scripts and a new
placement under grade 2's constraints. A rebuild of one commit repeats the DEF byte for byte, so a lane's
margin is what a later placement change, without the routed stage's
correction, could take: lanes 1 to 3 keep 10.1 ps or more, lane 0 only 3.0
ps.

Scan chain 20
-------------

Run 19's record proposed that chain 20 begin at a flop near its
``scan_in`` port on the north edge. The scan order took a chain's clock
leaves by arrival alone, so chain 20 began at ``u_fifo0.rd_data[58]``, 237
ps of repeaters from its port (+65.3 ps in ``func`` at grade 2). The leaf
nearest each chain's scan input now goes first, from its flop nearest the
port, as the leaf nearest the scan output already went last
(``flow/sdd_top/scan_order.tcl``). The chains keep their flops and lengths.

Sign-off
--------

Each configuration ran whole with ``--record`` on build E's layouts in the
working tree (``signoff run signoff/NAME.toml --record``), so each wrote its
figures to ``runs/signoff.csv`` and had no record to compare with. A first
pair of top runs went side by side with the partition's and failed their
power, drop, levels and goals checks, which read the partition's report
before it was written (``make signoff`` now runs the partition first); they
were run again once the partition's runs had ended::

    SIGNOFF PASS sdd_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdd_lane_grade2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdd_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sdd_top_grade2: 30 passed; not applicable: antenna, rebuilt, faults, record

==========================  =============  =============  =============  ==============
Figure                      sdd_lane       sdd_lane_g2    sdd_top        sdd_top_g2
==========================  =============  =============  =============  ==============
setup at SS, func           +100.7 ps      +42.7 ps       +78.7 ps       +26.7 ps
setup at SS, shift          +5,993.9 ps    +5,993.9 ps    +207.1 ps      +207.1 ps
hold at FF, both modes      +11.9 ps       +11.9 ps       +12.0 ps       +12.0 ps
workload power at TT        15.88 mW       16.76 mW       188.48 mW      199.33 mW
goal                                                      189.2 mW       200.7 mW
static drop, worse net      0.242%         0.255%         1.243%         1.315%
mutants, all / control      86.7% / 70%    86.7% / 70%    93.3% / 80%    93.3% / 80%
==========================  =============  =============  =============  ==============

The own checks (``make target-NAME RUN=20``, ``make paths``) all passed at
both grades: the bank lead and macro skew as above, insertion and skew,
hold cells (185 in the partition, 0.42%; 58 at the top, 0.16%), SLVT 0%,
the drop of both levels (VDD 1.461% at grade 1 and 1.547% at grade 2, with
3.2 mW a bank), flat timing (setup +70.7 ps at grade 1 and +18.7 ps at
grade 2, hold +10.0 ps), every path class at both grades, the scan shift of
every chain (0 to 15 of 869 and 870 flops, 16 to 19 of 792, 20 of 1,745
inverted, 21 of 362 not inverted) and the reset run. Chain 20's input path
in ``func`` has +250.9 ps at grade 2 (run 19: +65.3 ps). The top's own
workload power is 77.0 mW at grade 1 and 81.1 mW at grade 2
(``doc/power.rst``, ``doc/power_grade2.rst``).

What failed or was not run
--------------------------

* Lane 0's banks keep 3.0 to 4.4 ps over 30 ps at FF. The routed stage may
  not change lane 0's feed, whose first repeater hangs on the spine
  repeater's input, and the clock scripts hold its lead where its feed puts
  it; a later change of the layout that moved lane 0 as run 17 did would
  need a change of the feed.
* The stage times its edits on the flow's extraction; sign-off's own
  extraction agreed within 1.4 ps on the cross-checked pin in run 19.
* The clock paths of release 1.3 were read on its own build (run 18), whose
  lane 2 has one stage less; its stage-by-stage figures are given beside run
  19's, not as the same path.
