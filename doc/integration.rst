=======================
Balakar-SDD integration
=======================

``sdd_top`` is placed in the chip as one hard block of 147.42 x 378.81 um. It
contains four ``sdd_lane`` partitions standing one above the other on its west
edge, lane 0 to the south, and sixteen ``fakeregfile_128x64`` banks in two
columns east of them. Symbols enter on the west edge, LLRs leave on the east
edge, the register ring enters and leaves on the south edge, and the core
clock comes in on the north edge beside the reference PLL, which owns the
block's north-east corner. These notes give what the chip needs to place,
feed, clock and test the block. The reasons behind the numbers are in
*Balakar-SDD specification* and *Floorplan and power grid*, and the ports'
behaviour in *Balakar-SDD interface*.

Every measured figure names the run that made it, as the table in ``runs/``
numbers them.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
     - What it measured
   * - 09
     - *Core clock trunk of equal depth*
     - the core clock trunk and the bank clocks of the released layout
   * - 11
     - *Clean sign-off of both levels*
     - sign-off of both levels, the target checks and the flow's clock report
       on the layouts of release 1.0
   * - 12
     - *Clean sign-off of release 1.1*
     - the same, on the same layouts, with the bank lead measured from the
       common clock pin, and the views of release 1.1
   * - 14
     - *Clean sign-off of release 1.2*
     - the released levels again, unchanged, and the top after ECO 1 with its
       views
   * - 15
     - *Top implemented again for release 1.3*
     - the trial builds of the top behind release 1.3's scripts
   * - 16
     - *Clean sign-off of release 1.3*
     - sign-off of both levels and the target checks on the first layouts of
       release 1.3, whose lane 0 banks led by too little at FF
   * - 17
     - *Lane 0's bank clock feed, and the clean sign-off of release 1.3*
     - the trial builds of the bank clock feed, sign-off of both levels, the
       target checks and the flow's clock report on the layouts of release
       1.3, and its views
   * - 18
     - *ECO 2 on spare cells, and the clean sign-off of release 1.4*
     - release 1.3's levels built again, the top after ECO 2, sign-off of
       all three, the target checks on both tops, the lockstep run, the mask
       list and the views
   * - 19
     - *Speed grade 2: the first build with grade 2's constraints, and its
       paths by class*
     - the first layouts of release 2.0, their sign-off under both grades
       and the scan shift check, and here the views of both grades written
       from a copy of its build
   * - 20
     - *Lane 2's bank lead: cause and fix, and the closed layouts of release
       2.0*
     - the bank clock paths of run 19's top, the routed bank clock stage,
       the layouts of release 2.0 with their sign-off under both grades, the
       target checks, the scan shift check and the views of both grades
   * - 21
     - *Release 2.0: one die for both speed grades*
     - the release run of release 2.0: its layouts built again from commit
       fc2b345, sign-off with the release bars under both grades, and the
       target checks
   * - 22
     - *Release 2.1: the sequencer and ring repairs*
     - the causes and fixes of release 2.0's three faults, the first layout
       of the repaired top, and the release run of release 2.1: its layouts
       built from commit 5c93f28, sign-off with the release bars under both
       grades, and the target checks
   * - 23
     - *Release 2.2: short frames and REVISION*
     - the cause and fix of release 2.1's loss of whole frames after short
       ones, the first layouts of the mended top, and the release run of
       release 2.2: its layouts built from commit 8a52108, sign-off with the
       release bars under both grades, and the target checks
   * - 24
     - *Release 2.3: frame starts far apart after short frames, REVISION 4*
     - the cause and fix of release 2.2's far joins, the layouts that set
       the taps' insertion aim, and the release run of release 2.3: its
       layouts built from commit d7939d8, sign-off with the release bars
       under both grades, and the target checks

These notes describe release 1.4: release 1.3's top, whose sources hold
lane erasure, with ECO 2 on its metal layers (see `The top after ECO 2
(release 1.4)`_). Release 1.3's two levels and the top after ECO 2 gave
SIGNOFF PASS in run 18, also with ``--release``, and every target check
passed on both tops, so release 1.4 is signed off. Figures of release 1.3's
layouts come from run 17, whose DEFs run 18 built again. The top keeps the
ports, pins and outline of release 1.2 (run 14).

Release 2.3, one die that serves both speed grades, is signed off since
run 24, the release run of commit d7939d8, and is the release to integrate
in a new chip. It is release 2.2 with the sequencer's join rule mended,
``REVISION`` 4 and the top laid out again. `Release 2.0 and the two speed
grades`_ gives what release 2.0 changed for the chip, with release 2.0's
figures (run 21), `Release 2.1: the sequencer and ring repairs`_ what
release 2.1 changed, `Release 2.2: short frames and REVISION`_ what release
2.2 changed and `Release 2.3: frames far apart and REVISION`_ what release
2.3 changes, each with its figures. ``make views`` on commit d7939d8 writes
release 2.3's views, on commit 8a52108 release 2.2's, on commit 5c93f28
release 2.1's and on commit fc2b345 release 2.0's. The other sections hold for both releases where they
describe the boundary, supplies, ports and test, and give release 1.4's
figures where they name runs 17 and 18; release 1.4's views are written on
its commit 8e3d77a.


Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 147.42 x 378.81 um (55,844 um2)
   * - Core
     - 145.26 x 376.65 um, 1.08 um inside the die on every side
   * - Partitions
     - ``u_lane0`` to ``u_lane3``, 84.458 x 84.62 um each, upright (R0),
       lower-left corners at x = 5.136 um and y = 5.136, 99.648, 194.400
       and 288.912 um
   * - Banks
     - 8.36 x 33.6 um each, the west column mirrored (MY) at x = 99.576 um
       and the east column upright (R0) at x = 131.976 um
   * - Keep-out
     - 45 x 45 um in the north-east corner, from (102.42, 333.81) to
       (147.42, 378.81) um

The outline is derived from the partition's abstract, so it follows the
partition if that ever changes. *Floorplan and power grid* gives the bands
that make it up and the position of every bank.

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1 to M6
     - the partitions' signals, and their rails and straps up to their M6
       supply pins
   * - M1 to M7
     - the top's signals (the router lays wires from M2 up, and M1 holds the
       cells' pins and rails)
   * - M4
     - signal pins on the west and east edges
   * - M5
     - signal pins on the north and south edges
   * - M8 and M9
     - the supply grid only, with the M9 straps as the block's supply pins

No signal of the block uses M8 or M9. Over the block both layers belong to
its supply grid, which the chip's grid joins.


Pins
====

Every signal pin stands on a routing track of its edge's layer, at least two
tracks from its neighbours. The positions below are those of release 1.2's
layout, which sign-off's frozen check holds release 1.3 to (run 17).

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Pins
     - Position
   * - West
     - ``laneN_symbols``, ``laneN_valid``, ``laneN_frame_start``,
       ``scan_in`` and ``scan_out`` 4N to 4N+3
     - each facing the partition pin it drives, so the symbols lie between
       y = 32.12 and 66.01 um for lane 0, 126.64 and 160.52 um for lane 1,
       221.39 and 255.28 um for lane 2 and 315.90 and 349.79 um for lane 3
   * - West
     - ``scan_in`` and ``scan_out`` 16+N
     - 1 um north of partition N's highest scan pin
   * - West
     - ``lane_clkN``, ``laneN_rst_n``
     - in the channel north of partition N, at y = 94.72, 189.32 and
       283.98 um for lanes 0 to 2, and in the north margin at y = 376.19 um
       for lane 3, with the reset 1 um south of the clock
   * - East
     - ``llr_data``, grouped by lane (LLR n comes from lane n mod 4)
     - each lane's 64 bits spread in ascending order over its stripe, from
       y = 5.82 to 89.10 um for lane 0 up to 289.26 to 332.46 um for lane 3,
       which ends 1 um below the keep-out
   * - East
     - ``llr_valid``, ``llr_cw_start``
     - in the channel between lanes 1 and 2, at y = 189.32 and 190.33 um
   * - South
     - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data[0:31]``
     - in this order from west to east, between x = 90.01 and 145.93 um
   * - North
     - ``core_clk``, then ``core_rst_n``, ``scan_en``, ``scan_in[20]``,
       ``scan_out[20]``, ``scan_in[21]``, ``scan_out[21]``
     - the clock at x = 100.43 um, 2 um west of the keep-out, and the others
       1 um apart westward from it

The east edge holds 258 pins, the west edge 280, the south edge 68 and the
north edge 7. No pin stands on an edge of the keep-out.


Keep-out
========

The reference PLL owns the north-east corner of the die below M8. In the
keep-out there are no rows, no cells and no wires on M1 to M7. The flow puts a
hard placement blockage and routing obstructions on M1 to M7 over it, and
moves any cell that global placement leaves inside it out to 0.5 um beyond
its edge. Rows whose rails would come within 0.5 um of it end 0.5 um west of
it, so that no rail via or trimmed strap end stands within a spacing of its
edge.

M8 and M9 cross the keep-out. The M8 straps run over the whole die, and the
M9 straps, the wide pair over the east bank column among them, run the full
height of the core and pass over it. Nothing else of the block crosses it.
The top's abstract leaves the keep-out open. Its obstructions on M1 to M7
and on the threshold-voltage implant layers cover the outline less the
45 x 45 um corner, as two rectangles (x 0 to 102.42 um at full height, and
x 102.42 to 147.42 um up to y = 333.81 um). M8 and M9 stay obstructed over
the whole outline, the corner included, because the block's straps cross
it. The view is cut by ``make views``, which fails if the corner is still
obstructed on a layer the layout keeps free there, or if a layer lost its
obstruction. The partition's abstract needs no cut, since the keep-out lies
outside every partition.

The chip places the reference PLL in the north-east corner of the block's
rectangle, with its outline inside the keep-out, its pins and wiring on M1 to
M7, and nothing of its own on M8 or M9 there. The PLL's clock output reaches
``core_clk`` on the north edge just west of the corner. The kit's technology
file has no overlap layer (its ``OVERLAP`` layer is commented out), so the
abstract cannot describe a rectilinear outline, and the block stays a
147.42 x 378.81 um rectangle. The chip's placer must therefore be told that
this one macro may overlap the block's rectangle: place both by hand as fixed
macros, keep the macro placer off them, and accept the overlap of their
boxes in the placement check. The chip's router then sees free M1 to M7 in
the corner from the abstract, and routes the PLL there.


Power grid
==========

The block has one supply, VDD and VSS. Rails on M1 and M2 and straps on M5 to
M7 feed the cells band by band between the macros, and *Floorplan and power
grid* gives those layers. The chip meets the block on M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - VSS to VDD (um)
     - Pitch of a net (um)
     - Where
   * - M8
     - 2.0
     - 1.6
     - 7.2
     - over the whole die
   * - M9
     - 2.0
     - 1.6
     - 7.2
     - centred in the bands between the bank columns, 1 um clear of the
       banks' halos
   * - M9 over a bank column
     - 3.68
     - 1.0
     - one pair a column
     - along the full height of the core, filling the column's width

Via arrays use a cut pitch of 0.078 um between M7 and M8 and 0.114 um between
M8 and M9. The banks draw about ten times the die's average current, which is
why each column has its own wide pair.

Bumps
-----

We judged the drop with bumps on a 50 um pitch in x and y for each net, the
VSS lattice 25 um off the VDD lattice in both, centred on the die with every
16 um pad inside it. That gives 24 VDD and 21 VSS bumps. Each bump feeds the
grid at points every 4 um along each M9 strap of its net whose centre lies
under its pad, from 8 um below the bump to 8 um above it, 415 points in all
(240 for VDD and 175 for VSS). *Floorplan and power grid* lists the bump
positions. The figures below hold only for feeds like these, so a chip whose
bump map lands elsewhere on the block's M9 straps must run the drop again.

Static drop
-----------

The 3% static drop allowed on each net is split between the levels, because a
partition's grid hangs from the top's at its M6 pins. Sign-off judges the drop
at the typical supply of 0.70 V, with the workload's activity, ideal supplies
at the feed points, and 3 mW for each bank.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Run
   * - ``sdd_lane``
     - 0.5%
     - 0.217% (1.52 mV)
     - 0.234% (1.64 mV)
     - 11
   * - ``sdd_top``
     - 2.5%
     - 1.241% (8.69 mV, at ``u_bank11.u_ram``)
     - 0.801% (5.61 mV, beside ``bank_clock_3_west``)
     - 17
   * - Both, added net by net
     - 3%
     - 1.458%
     - 1.036%
     - 11, 17

The block draws 188.6 mW in the workload at the typical corner (run 17), of
which each partition takes 15.8 mW (run 11). *Workload power of the top*
breaks the figure down.


Clocks
======

The three kinds of clock are mutually asynchronous, and the block needs no
phase relation between them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Port
     - Inside the block
   * - ``core_clk``
     - 1.0625 GHz
     - north, beside the keep-out
     - a trunk of equal depth down the crossbar band (x = 119.96 um): a
       head buffer under the port, a repeater, a centre node behind one
       delay stage and a pair node for each two stripes, which drives one
       tap for each lane's stripe, with the tree builder's tree below each
       tap; the bank clocks hang on the repeater, lane 0's through a feed of
       their own from the repeater's input
   * - ``lane_clk0`` to ``lane_clk3``
     - 933.84 MHz
     - west, in the channel north of its partition
     - through the channel to the partition's clock pin and to the lane
       interface, with the top's lane registers aligned to the partition's
       earliest register
   * - ``ring_clk``
     - 100 MHz
     - south, among the ring pins
     - the tree builder's tree

Each lane clock is forwarded with its lane's symbols, so the chip should
keep it with them. The constraints give every clock 8 ps of hold
uncertainty and the setup uncertainties listed under `Port timing`_.

Insertion and skew
------------------

The target checks of run 17 time the top flat, with each partition's netlist
and parasitics under its instance, at the slow corner. Insertion is the latest
arrival over every sink of the clock, the late decision registers included,
and skew is the spread of the registers outside the offset groups.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion at SS (ps)
     - Limit
     - Skew at SS (ps)
     - Limit
   * - ``core_clk``
     - 337.9
     - 350
     - 22.9
     - 80
   * - ``lane_clk0``
     - 407.4
     - 595
     - 18.3
     - 100
   * - ``lane_clk1``
     - 405.8
     - 595
     - 18.6
     - 100
   * - ``lane_clk2``
     - 434.4
     - 595
     - 19.3
     - 100
   * - ``lane_clk3``
     - 412.1
     - 595
     - 25.8
     - 100

The latest lane clock sink is a decision register in each partition, and the
latest ``core_clk`` sink is in lane 0's write crossbar. The flow's clock
report on the same layout, which times the lane clocks through the
partition's timing view rather than flat and takes the registers midway
between their early and late arrival, gives both corners and the ring
clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion SS / FF (ps)
     - Skew SS / FF (ps)
   * - ``core_clk``
     - 319.6 / 204.1
     - 22.9 / 15.4
   * - ``lane_clk0`` to ``lane_clk3``
     - 386.8 to 414.5 / 210.9 to 226.8
     - 9.6 to 16.5 / 9.8 to 15.5
   * - ``ring_clk``
     - 197.7 / 108.1
     - 4.2 / 4.3

What the chip's tree balances
-----------------------------

Every port budget counts from the mean clock arrival at the block's registers
of the port's clock, not from the port itself. The chip's tree should
therefore deliver each clock to the block's port early by that mean arrival,
so that the block's registers stand level with the chip's registers on the
other side of each port. The latest arrival in the table above is not the
figure to balance against, because no budget counts from it. Sign-off gave
these means in run 17, the same in both modes, with the spread of the port
registers around the mean at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mean arrival SS (ps)
     - TT (ps)
     - FF (ps)
     - Port registers from the mean, SS (ps)
   * - ``core_clk``
     - 303.5
     - 232.9
     - 193.2
     - 11.2 (limit 47.05)
   * - ``lane_clk0``
     - 262.4
     - 185.1
     - 141.5
     - 6.5 (limit 53.5)
   * - ``lane_clk1``
     - 273.6
     - 191.9
     - 146.4
     - 7.3 (limit 53.5)
   * - ``lane_clk2``
     - 299.5
     - 215.1
     - 166.9
     - 12.2 (limit 53.5)
   * - ``lane_clk3``
     - 261.5
     - 188.5
     - 147.2
     - 8.3 (limit 53.5)
   * - ``ring_clk``
     - 192.5
     - 136.5
     - 105.0
     - 4.2 (limit 500)

Scheduled offsets
-----------------

Two groups inside the block are clocked apart on purpose. The bank clocks
(``rclk`` and ``wclk`` of all sixteen macros) run early, so that the macros'
inputs meet hold without a buffer on each of their 2,304 pins. The decision
registers of each partition run late, to give the path-metric compare its
subtraction. Both offsets are built after the tree, and a flow that rebuilt
the block's trees flat would balance them away, so the chip must take the
block's trees as they are. *Scheduled clock offsets* is the hand-off table,
and these are release 1.3's figures from run 17 (the table now holds
release 2.0's, from run 20). The bank clocks' read paths, out of
the macros through the bank select, gain the offset, and their write paths,
into the macros, spend it.

.. list-table::
   :header-rows: 1

   * - Group
     - Planned
     - SS (ps)
     - FF (ps)
     - Hold slack left at FF (ps)
   * - bank clocks, read paths
     - early, 80 to 100 ps at SS and at least 30 ps at FF after derates
     - -85.6
     - -55.3
     - 125.2
   * - bank clocks, write paths
     - as above
     - -85.7
     - -55.4, and at each pin a lead of 30.6 ps or more after derates
       below the common clock pin
     - 21.3
   * - decision registers
     - late, 60 to 100 ps, never over 120 ps
     - +93.4 to +96.8
     - +46.1 to +48.2
     - 18.9

The bank lead at FF after derates is taken pin by pin, as a hold check sees
it: the derates act only below the last pin that a bank's clock path shares
with a register's, since the timer removes the pessimism of the shared part.
The bank clocks come from the core trunk's spine repeater, one stage ahead
of the registers' centre node, and the centre node waits behind one delay
stage. Lane 0's banks, at the end of the longest bank clock wire, take a
feed of their own from the repeater's input with a repeater half way, since
on the repeater's shared net that wire's delay, as slow at FF as at SS, left
them only 24.6 ps of lead in run 16. Lane 2's banks now lead the clock's
registers by least, 30.6 to 31.4 ps, and lane 0's by 31.1 to 31.9 ps.
Against their own input registers, with derates on the whole clock path (the
flow's clock report), lane 2's banks lead by only 26.6 to 27.6 ps at FF and
63.6 to 65.4 ps at SS, and lane 3's by 75.1 to 82.1 ps at SS, below the
plan's 80 ps, since near lanes are trimmed to keep their lead at FF near the
far lanes'; lane 0's lead by up to 103.5 ps at SS, above the plan's 100 ps. Hold into the macros is met at every corner in
both modes (sign-off, run 17).


Resets
======

The block has one reset for each clock domain: ``core_rst_n``,
``lane0_rst_n`` to ``lane3_rst_n`` and ``ring_rst_n``. Each is asynchronous
and active low, must be held for at least 40 ns, and enters a two-flop
synchronizer in every domain it clears, so the chip needs no synchronizer of
its own. The logic enters and leaves reset two to three cycles of its domain
after the input changes, and a partition one cycle later again. Each reset
works alone, and no port accepts a transfer while the logic behind it is in
reset. The constraints bound each reset to 888 ps, grade 2's core period,
from its port, without clock latency and without a hold check.

.. list-table::
   :header-rows: 1
   :widths: 12 30 24 34

   * - Reset
     - Clears
     - Keeps
     - Access in the first cycle after it ends
   * - ``core_rst_n``
     - sequencer, crossbars, output registers, frame counts and the FIFOs
       (read sides directly, write sides through their own synchronizers)
     - partitions, lane interfaces with their configuration and held-out
       flags, ring registers, bank contents
     - A frame whose start reaches the lane ports in the first cycle after
       the reset comes out, as do all later frames. Every lane restarts
       unaligned, and each FIFO resumes at its lane's next frame-start word.
   * - ``laneN_rst_n``
     - partition N, lane interface N (port registers, pending configuration,
       held-out flag) and FIFO N on both sides, and in the core every slot
       that lane joined and had not finished
     - the other lanes, slots the lane had finished, the slot being read,
       the ring
     - A frame start in the first cycle after the reset is ignored. The lane
       waits for its configuration reload, which is captured within 150 ns
       of ``laneN_rst_n`` rising while the ring is out of reset and no commit
       is waiting, and joins at the next frame start after that.
   * - ``ring_rst_n``
     - ring node, staged and committed configuration (to the defaults),
       commit and transfer state, count baselines (taken at its end)
     - the whole data path, which keeps delivering frames, and the held-out
       flags
     - Words at the first two edges at which ``ring_rst_n`` is sampled high
       are ignored, and the word at the third is taken and leaves two cycles
       later as usual. The defaults then go once to every lane.

``llr_valid``, ``llr_cw_start`` and ``llr_data`` are cleared at the third
rising ``core_clk`` edge after ``core_rst_n`` falls, so at most two more words
leave and a frame can be cut short. The inner decoder must take ``core_rst_n``
too and discard a partial frame. ``ring_out_valid`` is cleared at the third
rising ``ring_clk`` edge after ``ring_rst_n`` falls, and words in flight on
the ring are lost.


Port timing
===========

Budgets are the delay outside the block, counted from the mean clock arrival
at the block's registers of the port's clock. Every input, clock ports
included, is driven by a ``BUFx4_ASAP7_75t_R`` (pin Y), and every output is
loaded with 5 fF. All figures are in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - ``func`` max / min
     - ``shift`` max / min
     - Direction
   * - ``laneN_symbols``, ``laneN_valid``, ``laneN_frame_start``
     - ``lane_clkN``
     - 480 / 50
     - 480 / 50
     - in
   * - ``scan_in`` 4N to 4N+3 and 16+N
     - ``lane_clkN``
     - 480 / 50
     - 2,500 / 50
     - in
   * - ``scan_out`` 4N to 4N+3 and 16+N
     - ``lane_clkN``
     - 380 / 0
     - 2,500 / 0
     - out
   * - ``llr_data``, ``llr_valid``, ``llr_cw_start``
     - ``core_clk``
     - 380 / 0
     - 380 / 0
     - out
   * - ``scan_en``
     - ``core_clk``
     - 480 / 50
     - 480 / 50
     - in
   * - ``scan_in[20]``
     - ``core_clk``
     - 480 / 50
     - 2,500 / 50
     - in
   * - ``scan_out[20]``
     - ``core_clk``
     - 380 / 0
     - 2,500 / 0
     - out
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 4,500 / 0
     - 4,500 / 0
     - in
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     - 4,500 / 0
     - 4,500 / 0
     - out
   * - ``scan_in[21]``
     - ``ring_clk``
     - 4,500 / 0
     - 2,500 / 50
     - in
   * - ``scan_out[21]``
     - ``ring_clk``
     - 4,500 / 0
     - 2,500 / 0
     - out
   * - ``core_rst_n``, ``laneN_rst_n``, ``ring_rst_n``
     - own domain
     - 0, and 888 at most to the synchronizer
     - 0, and 888 at most to the synchronizer
     - in

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock periods
     - Setup / hold uncertainty
   * - ``func``
     - ``core_clk`` 941, lane clocks 1,070, ``ring_clk`` 10,000
     - 28 / 8, 32 / 8 and 300 / 8
   * - ``shift``
     - every clock 10,000
     - 300 / 8

Inside the block this leaves 558 ps from a lane port to its port register,
533 ps from the output register to an ``llr_*`` port and 5.2 ns on each ring
port. Every crossing between clocks inside the block is bounded by one core
period without clock latency and has no hold check. The cells are derated by
0.95 early and 1.05 late, and the banks as given under `What rests on the
SRAM model`_.


Scan
====

Scan is full, and each chain stays inside one clock domain. The block has 22
chains on ``scan_in[21:0]`` and ``scan_out[21:0]``. In the shift mode
``scan_en`` is 1 and every clock runs at 100 MHz, and ``scan_en`` also opens
every clock gate. In the functional mode it is 0. The constraints hold it by
case analysis in both modes, so its own paths to the scan flops and gates are
not timed. The chip's test sequence must therefore change it only between
shift and capture, with time for it to settle.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length in flops (run 17)
   * - 4N to 4N+3, the chains of partition N
     - ``lane_clkN``
     - west, facing the partition's scan pins
     - 869, 870, 869, 870
   * - 16+N, the top's part of lane N's domain
     - ``lane_clkN``
     - west, beside lane N
     - 792 each
   * - 20, the core domain
     - ``core_clk``
     - north
     - 1,745
   * - 21, the ring domain
     - ``ring_clk``
     - north
     - 361

The scan flop of the kit has an inverted output only, so every chain inverts
at each flop and a chain of odd length returns its input inverted. In run 17 a
shift simulation of the final netlists saw the first bit of every chain after
exactly its length and 64 bits right after it, without timing. The ``shift``
mode had +245.4 ps of setup slack at SS and +16.0 ps of hold slack at FF in
sign-off (run 17).

The top's chains are ordered once the clock trees stand: each takes its
flops leaf by leaf, from the leaf that the tree clocks latest at FF to the
earliest, and the leaf nearest to its ``scan_out`` last. A chain's order of
flops therefore follows the clock tree and not the place, and it changes
whenever the top's trees are built again, as the chip's patterns must.


Spare cells
===========

The top carries spare cells for metal-only changes. Each of the 20 regions
below has one group of 16 cells, placed at the mean place of the region's
registers: a tie cell (``TIELOx1``) whose output holds every input of the
group low, three ``INVx2``, two ``BUFx2``, three ``NAND2x1``, two ``NOR2x1``,
one each of ``XOR2x1``, ``AOI21x1``, ``OAI21x1`` and ``AOI22x1``, and one scan
flop ``SDFHx1``. The kit has no two-input multiplexer, so an ``AOI22`` with a
spare inverter stands in for one. Every output is open. The logic spares are
kept from the repairs. The spare flop is clocked by its region's clock, so
that the tree reaches it, with its data, scan input and scan enable tied low.
It is on no scan chain. An ECO that uses a spare flop must connect it to a
chain if it is to be tested.

.. list-table::
   :header-rows: 1

   * - Region
     - Group names
     - Flop's clock
   * - FIFO of lane N
     - ``spare_fifoN_*``
     - ``lane_clkN``
   * - Write crossbar of lane N
     - ``spare_write_xbarN_*``
     - ``core_clk``
   * - Bank input registers of lane N
     - ``spare_bank_inputsN_*``
     - ``core_clk``
   * - Read crossbar of lane N
     - ``spare_read_xbarN_*``
     - ``core_clk``
   * - Frame sequencer, two groups 1.6 um south and north of its mean place
     - ``spare_sequencer_south_*``, ``spare_sequencer_north_*``
     - ``core_clk``
   * - Ring node, two groups 3 um west and east of its mean place
     - ``spare_ring_west_*``, ``spare_ring_east_*``
     - ``ring_clk``

The 320 cells take 34.4 um2, 1.05% of the top's standard-cell area (run 17). They are counted apart from the logic and the hold
buffers in the hold-buffer check. A cell's place is in the final DEF under
its name, for example ``spare_fifo2_nand2_1``.


Register ring
=============

The block is one node of the DSP's register ring, on ``ring_clk``. A word is
32 bits, taken with ``ring_in_valid``, and holds a request bit, a write bit, a
6-bit hop count, an 8-bit address and 16 bits of data. A request with a hop
count above zero is passed on with the count less one. A request whose count
is zero is executed here and answered in place, and responses pass unchanged.
Every word leaves on ``ring_out_data`` with ``ring_out_valid`` exactly two
ring cycles after it entered, and the node never stalls. The ``ID`` register
at address 0x00 reads 0x5DD0. The engines' levels and ISI terms are written to
a staged set and reach the lanes only on a commit. *Balakar-SDD interface*,
Register ring, gives the word format and the register map.


Building the views
==================

Both levels are built from a checkout with ``make``. The flow needs the
sign-off command ``signoff``, OpenROAD-flow-scripts in ``$FLOW_HOME`` with the
ASAP7 platform, and the tools of the make include in ``tools/``. ``THREADS``
(8 by default) sets the threads of every step.

``make views`` builds the partition first and then the top, and writes the
views of each level into ``build/LEVEL/views``, with ``manifest.txt``
listing them and their sizes. The views of the layout itself are written
once. The constraints and timing views are written once for each speed
grade (``GRADE`` is ``grade1`` or ``grade2``), from the same layout under
that grade's constraints. The target fails when a view is missing or
empty, when a timing view does not hold the level's own cell, or when a
view that should serve both grades differs between them (see `Views of
each grade`_).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the level's layout, the top's with the partition's merged in. The
       banks are empty cells, since the kit has no layout for them.
   * - ``LEVEL.lef``
     - the abstract with its signal and supply pins, obstructing every layer
       over the outline but the keep-out below M8 (the top's only)
   * - ``LEVEL.v``
     - the netlist of the finished layout
   * - ``LEVEL_CORNER.spef``
     - the parasitics for each corner. The kit's extraction rules hold one
       RC corner, so the three files carry the same parasitics.
   * - ``LEVEL_estimates.txt``
     - the port arcs that pass through a bank, whose model is typical only
   * - ``LEVEL_GRADE_MODE.sdc``
     - the constraints of each mode around the block: clocks, uncertainty,
       derates, the mode's ``scan_en``, driving cell, load and port budgets,
       with the budgets counted from the clock port
   * - ``LEVEL_GRADE_MODE_CORNER.lib``
     - timing views for ``func`` and ``shift`` at ``ss``, ``ff`` and ``tt``,
       each written in a session of its own from the routed layout and the
       SPEF above
   * - ``LEVEL_grades.txt``
     - the comparison of the two grades' constraints and timing views, pair
       by pair

On release 1.4's commit ``make views`` writes a single set under grade 1's
constraints, the only ones it has, as ``LEVEL_MODE.sdc`` and
``LEVEL_MODE_CORNER.lib``. The top's timing views of that commit, the
released top's and the ECO's, name their Liberty cell ``fakeregfile_128x64``
instead of ``sdd_top``, because the script reused the variable of the cell
name while it looked for the register files. The chip must rename the cell
to ``sdd_top`` before it loads them. By the script, nothing else in them
changes, and the partition's views are not affected. Later commits write
the right name and check it.

``make signoff`` runs the whole sign-off. It builds both levels to GDS and
views, runs ``signoff`` on the partition and then on the top, and runs the
target checks that sign-off does not measure (*Target scripts*). Every step
runs even after a failure, and the target fails if any step failed. It took
69 minutes with eight threads in run 12. Release 1.2's commit also built the
top after ECO 1 and its views, signed it off and checked it, in 114 minutes
(run 14).


The top after ECO 1 (release 1.2)
=================================

Release 1.2's ECO 1 adds lane erasure to the top of release 1.1 without
touching its partitions (*Balakar-SDD interface*, Lane erasure). The chip sees one new ring register,
``ERASE`` at 0x09, which zeroes a lane's LLRs a whole frame at a time. The
ports, pins, outline, keep-out, supply grid, bumps, clocks and port budgets
are those of the released top, and every start cell keeps its place.

Chains 20 and 21 end at the ECO's new registers, so they are 12 and 4 flops
longer (1,745 and 361 flops) and the chip's scan patterns for them change.

After ECO 1 the top has 431 more cells (22,026 placed), +215.3 ps of setup
slack at SS, on the new erase decision path, and +15.1 ps of hold slack at
FF. Its core clock insertion (340.7 ps), skew (10.4 ps), bank lead (38.4 ps),
drop (1.242% at the top) and power (189.2 mW) are those of the released top
to the figures given here (run 14).

On release 1.2's commit, ``make views`` writes the ECO's views into
``build/sdd_top_eco1/views`` as it does the released top's, under the file names ``sdd_top_eco1.*``. The module,
the LEF macro, the Liberty cell and the GDS top cell keep the name
``sdd_top``, so a chip swaps the files and nothing else. The constraints are
the released top's.

The top after ECO 2 (release 1.4)
=================================

Release 1.4 is release 1.3 with a change of the metal layers alone, so a chip
built on release 1.3's base layers takes it on new masks for the lower
metals. Every cell keeps its master, place and orientation, fill included,
and the partitions, ports, pins, outline, supply grid, bumps, clocks and port
budgets are those of release 1.3. The change is made of spare cells that
release 1.3 placed for this purpose (run 18).

The chip's firmware sees two new fields in ``STATUS`` and one in
``CONTROL`` (*Balakar-SDD interface*, Register ring). ``ID`` reads 0x5DD0 in
every release, so firmware tells the revisions apart by ``REVISION``.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Up to release 1.3
     - From ECO 2 (release 1.4)
   * - ``STATUS`` (0x02)
     - [15:12] ``REVISION``
     - reads 0
     - reads 1
   * - ``STATUS`` (0x02)
     - [9] ``ADDRESS_ERROR``
     - reads 0
     - set by a request executed here to an unmapped address (0x0A to 0x0F,
       0x20 to 0xFF), held until a clear or a ring reset
   * - ``CONTROL`` (0x01)
     - [2] ``CLEAR_ERROR``
     - writing it does nothing
     - a write of 1 clears ``ADDRESS_ERROR``

Masks
-----

A layer-by-layer XOR of release 1.3's GDS and the ECO's (``make
eco2-masks``) finds shapes changed on six layers, so the change needs six
new masks: M2, M3 and M4 and the vias V1, V2 and V3. M1, every base layer,
V4 and every layer from M5 up are as released. The areas are the XOR's
pieces in the whole top (run 18).

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Area added (um2)
     - Area removed (um2)
   * - M2
     - 20/0
     - 1.94
     - 0.26
   * - V1
     - 21/0
     - 0.031
     - 0.023
   * - M3
     - 30/0
     - 9.88
     - 1.12
   * - V2
     - 25/0
     - 0.066
     - 0.036
   * - M4
     - 40/0
     - 0.88
     - 0.11
   * - V3
     - 35/0
     - 0.016
     - 0.002

The 35 nets that the change connects or disconnects are routed again on M2
to M4: 18 nets of release 1.3, among them the two tie nets of the ring's
groups and the one of lane 0's write crossbar group, and 17 new ones. Every
other net keeps its wires.

Spare cells
-----------

The change takes 17 of the 300 logic spares (the tie cells aside): 12 from
the ring node's east group, one from its west group and four from the group
of lane 0's write crossbar, the nearest by wire to the ring's response
registers on the south edge. The spare flop of the east group holds
``ADDRESS_ERROR`` under the register's name ``u_ring.address_error``.

.. list-table::
   :header-rows: 1

   * - Group
     - Used
     - Left
   * - ``spare_ring_east_*``
     - flop, 2 inverters, 3 NAND2, 2 NOR2, AOI21, OAI21, 2 buffers
     - inverter, XOR2, AOI22
   * - ``spare_ring_west_*``
     - NAND2
     - 3 inverters, 2 buffers, 2 NAND2, 2 NOR2, XOR2, AOI21, OAI21, AOI22,
       flop
   * - ``spare_write_xbar0_*``
     - 2 inverters, NAND2, OAI21
     - inverter, 2 buffers, 2 NAND2, 2 NOR2, XOR2, AOI21, AOI22, flop
   * - the other 17 groups
     - none
     - all 15 each

The unused inputs of every used group stay on its tie cell.

Scan chain 21
-------------

The flag's flop joins the ring domain's chain between ``u_ring.level[18]``
and ``u_ring.level[5]``, beside the east group, so chain 21 is one flop
longer and its output polarity turns. The chip's scan patterns for chain 21
must follow the revision. Every other chain keeps its flops and order.

.. list-table::
   :header-rows: 1

   * - Revision
     - Chain 21 length
     - ``scan_out[21]`` against ``scan_in[21]``
   * - up to release 1.3
     - 361 flops
     - inverted
   * - from ECO 2 (release 1.4)
     - 362 flops
     - not inverted

On release 1.4's commit, ``make views`` writes the ECO's views into
``build/sdd_top_eco2/views`` under the file names ``sdd_top_eco2.*``. The
module, the LEF macro, the Liberty cell and the GDS top cell keep the name
``sdd_top``, and the constraints are release 1.3's.


Release 2.0 and the two speed grades
====================================

Release 2.0 is one die that is sold at either speed grade
(*Balakar-SDD specification*, Speed grades). Its RTL holds ECO 2, and one
layout of each level is built with grade 2's constraints and judged by the
sign-off configurations of both grades. It is signed off at both grades:
its release run (run 21), one clean ``make signoff`` of commit fc2b345 with
the release bars, gave SIGNOFF PASS under all four configurations, and
every own check passed.

The figures in this section come from run 20's layouts, built on commit
e8e08c7: the top's DEF with SHA-256 e7cbfd005fc1 on the partition's DEF
273888110d60, which is run 19's partition. The release run (run 21) built
the same two DEFs again from commit fc2b345 and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (run 20)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Workload power (mW)
     - Static drop
   * - ``sdd_lane``
     - PASS
     - +100.7
     - +11.9
     - 15.88
     - 0.242%
   * - ``sdd_lane_grade2``
     - PASS
     - +42.7
     - +11.9
     - 16.76
     - 0.255%
   * - ``sdd_top``
     - PASS
     - +78.7
     - +12.0
     - 188.48 (goal 189.2)
     - 1.243%
   * - ``sdd_top_grade2``
     - PASS
     - +26.7
     - +12.0
     - 199.33 (goal 200.7)
     - 1.315%

The drop is that of each level's worse net (VSS in the partition, VDD at
the top); both levels together drop 1.461% on VDD at grade 1 and 1.547% at
grade 2, against 3%. The top's slacks above take the partition as its
timing views. Timed flat, with each partition's netlist and parasitics
under its instance, the top has +70.7 ps of setup slack at SS at grade 1
and +18.7 ps at grade 2, on a path inside the frame sequencer
(``u_seq``), and +10.0 ps of hold slack at FF.

Clocks and constraints
----------------------

Only the core and lane clocks change with the grade. The ring clock and
the scan shift clock run at 100 MHz in both. The constraints take each
period rounded down to the picosecond.

.. list-table::
   :header-rows: 1

   * - Clock
     - Grade 1, 26.5625 GBd
     - Grade 2, 28.125 GBd
   * - ``core_clk``
     - 1.0625 GHz, 941 ps, setup uncertainty 28 ps
     - 1.125 GHz, 888 ps, setup uncertainty 27 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - 933.84 MHz, 1,070 ps, setup uncertainty 32 ps
     - 988.77 MHz, 1,011 ps, setup uncertainty 31 ps
   * - ``ring_clk``
     - 100 MHz
     - 100 MHz
   * - every clock in ``shift``
     - 100 MHz
     - 100 MHz
   * - Constraints of the top
     - ``constraints/sdd_top.func.sdc``, ``constraints/sdd_top.shift.sdc``
     - ``constraints/sdd_top_grade2.func.sdc``,
       ``constraints/sdd_top_grade2.shift.sdc``
   * - Constraints of the partition
     - ``constraints/sdd_lane.func.sdc``, ``constraints/sdd_lane.shift.sdc``
     - ``constraints/sdd_lane_grade2.func.sdc``,
       ``constraints/sdd_lane_grade2.shift.sdc``
   * - Sign-off configurations
     - ``signoff/sdd_lane.toml``, ``signoff/sdd_top.toml``
     - ``signoff/sdd_lane_grade2.toml``, ``signoff/sdd_top_grade2.toml``

The port budgets of `Port timing`_ are the same at both grades, because
the neighbouring blocks keep theirs. At grade 2 they leave 500 ps from a
lane port to its port register and 481 ps from the output register to an
``llr_*`` port. Every crossing between clocks inside the block, and every
raw reset on its way to its synchronizers, is bounded by 888 ps, grade 2's
core period, without clock latency and without a hold check, in the
constraints of both grades. A bound of one grade 1 period (941 ps, as in
release 1.4) would let a crossing take more than a core cycle at grade 2.

Telling the dies apart
----------------------

Both grades are the same die with the same masks. The grade is set at
test, and nothing on the die records it. ``STATUS`` [15:12] ``REVISION``
reads 2 on this die, 1 on release 1.4's and 0 up to release 1.3
(*Balakar-SDD interface*, Register ring). ``ID`` reads 0x5DD0 on all of
them, so the chip's test program and firmware tell release 2.0 from
release 1.4 by ``REVISION``. Every mask differs from release 1.4's. Release
2.1's die reads 2 as well, release 2.2's reads 3 (see `Release 2.2:
short frames and REVISION`_) and release 2.3's reads 4 (see `Release 2.3:
frames far apart and REVISION`_).

Boundary
--------

The new die keeps the boundary of the released levels, so a chip floorplan
made for release 1.x takes it, and `Pins`_ and `Outline and layers`_ hold.
Sign-off's frozen check holds each level to its released DEF under the
configurations of both grades, and run 20's layouts passed it under all
four, with no change of port, pin, pin order or outline.

.. list-table::
   :header-rows: 1

   * - Level
     - Kept from
     - Kept
   * - ``sdd_top``
     - release 1.2
     - ports, pins, pin order and the 147.42 x 378.81 um outline
   * - ``sdd_lane``
     - release 1.1
     - ports, pins, pin order and the 84.458 x 84.62 um outline
       (7,146.8 um2)

Bank clocks
-----------

The new die keeps the scheduled offsets of `Scheduled offsets`_, with the
bank clocks early and the decision registers late, and the chip must again
take the block's trees as they are. The bank clocks of each lane are
trimmed for the new layout, and a last routing stage of the top
(``flow/sdd_top/bank_clock_eco.tcl``) then measures every bank clock pin on
the routed wires and trims again, where it can, any lane that leads by
less than 36 ps at FF. It made no edit on run 20's layout. *Lane 2's bank
lead: cause and fix, and the closed layouts of release 2.0* gives the clock
paths and the stage.

The target checks of run 20 give the offsets below. The group of bank
clocks leads the core clock's registers by 93.8 ps at SS (planned 80 to
100 ps) and 59.6 ps at FF, and no pin leads by more than 100.4 ps at SS
(by the routed stage's exit check, against a limit of 120 ps).

.. list-table::
   :header-rows: 1

   * - Group
     - SS (ps)
     - FF (ps)
     - Hold slack left at FF (ps)
   * - bank clocks, read paths
     - -93.7
     - -59.5
     - 129.7
   * - bank clocks, write paths
     - -93.8
     - -59.6
     - 24.0
   * - decision registers
     - +97.5 to +103.8
     - +46.9 to +49.6
     - 20.5

Every bank clock pin leads the core clock's registers by at least 33.0 ps
at FF after derates, taken below the last common clock pin as a hold check
sees it, against the 30 ps of the plan. Each macro stands within 5.4 ps of
its input registers beyond the group's offset, against 15 ps. The hold
slack left at FF is the same in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Lane
     - Banks
     - Lead of each pin at FF (ps)
     - Macro from its input registers at FF (ps)
   * - 0
     - ``u_bank0`` to ``u_bank3``
     - 33.0 to 34.4
     - 2.0 to 5.4
   * - 1
     - ``u_bank4`` to ``u_bank7``
     - 44.5 to 45.5
     - 4.1 to 5.0
   * - 2
     - ``u_bank8`` to ``u_bank11``
     - 40.1 to 41.1
     - 1.3 to 3.9
   * - 3
     - ``u_bank12`` to ``u_bank15``
     - 41.0 to 41.8
     - 2.3 to 4.2

Lane 0's banks have the least margin, 3.0 ps. Their feed hangs on the spine
repeater's input with no trim stage, so the routed stage cannot change it,
and a later change of the layout that moved lane 0 would need a change of
the feed. The other lanes keep 10.1 ps or more. On the same layout the
``core_clk`` tree reaches its latest sink after 339.4 ps at SS with a skew
of 15.9 ps (limits 350 and 80 ps), and the lane clocks after 410.6 to
440.0 ps with skews of 15.7 to 40.3 ps (limits 595 and 100 ps).

Scan chains
-----------

The chains keep their ports, clocks and lengths, but their flops are
stitched again on the new layouts, the top's along its new clock trees, so
the chip's scan patterns must be made again for the new die. The lengths
below are those of the flow's scan report on run 20's layouts. Run 20's
scan shift check saw the first bit of every chain after exactly its length,
with the polarity given. A chain of odd length returns its input inverted,
because the kit's scan flop has an inverted output only.

On the new top each chain first takes the clock leaf nearest its
``scan_in`` port, as it already took the leaf nearest its ``scan_out``
last. Chain 20 therefore begins beside its port on the north edge, at
``u_fifo3.rd_data[13]`` 56 um south of it behind one buffer, where run
19's began at ``u_fifo0.rd_data[58]`` behind a string of repeaters. Its
input path in ``func`` has +250.9 ps of setup slack at SS at grade 2
(+65.3 ps in run 19).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length in flops
     - ``scan_out`` against ``scan_in``
   * - 4N and 4N+2, in partition N
     - ``lane_clkN``
     - 869
     - inverted
   * - 4N+1 and 4N+3, in partition N
     - ``lane_clkN``
     - 870
     - not inverted
   * - 16 to 19, the top's part of lane 0 to 3's domain
     - ``lane_clk0`` to ``lane_clk3``
     - 792 each
     - not inverted
   * - 20, the core domain
     - ``core_clk``
     - 1,745
     - inverted
   * - 21, the ring domain
     - ``ring_clk``
     - 362
     - not inverted

Views of each grade
-------------------

``make views`` writes the views of the layout once and the constraints and
timing views once for each grade (see `Building the views`_). It then
compares the two grades' files pair by pair, Liberty views arc by arc and
table by table and constraints command by command, and writes the result
to ``LEVEL_grades.txt``. Comments, and the library names that carry the
grade, are left out of the comparison. The ``func`` views may differ
between the grades. A ``shift`` view that differs fails the target, since
the list below rests on their being equal.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Views
     - Grades
     - Comparison of the two grades (run 20)
   * - ``LEVEL.gds``, ``LEVEL.lef``, ``LEVEL.v``, ``LEVEL_CORNER.spef``,
       ``LEVEL_estimates.txt``
     - one file for both
     - written once
   * - ``LEVEL_GRADE_shift.sdc``
     - either file serves both
     - equal, command for command, at both levels
   * - ``LEVEL_GRADE_shift_CORNER.lib``
     - either file serves both
     - equal, value for value, at every corner and both levels
   * - ``LEVEL_GRADE_func.sdc``
     - one for each grade
     - differ in the period and setup uncertainty of ``core_clk`` and the
       lane clocks only. The port budgets are equal, because the mean
       clock arrivals that they count from do not depend on the period.
   * - ``LEVEL_GRADE_func_CORNER.lib``
     - one for each grade
     - differ in the ``minimum_period`` check of each core and lane clock
       pin only, which is 1 ps lower at grade 2 at every corner, the
       difference of the setup uncertainties. Every delay, setup and hold
       check and pin capacitance is equal.

The comparison of run 20's views, written from the layouts above, finds
the same differences as run 19's, and no others.

The ``minimum_period`` checks at SS give each clock's margin in the views.
The top's checks on the lane clocks cover the top's own registers only,
because the top's views take each partition as a Liberty cell. The
partition's own views carry its paths.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Grade 1, period / ``minimum_period`` at SS (ps)
     - Grade 2, period / ``minimum_period`` at SS (ps)
   * - ``sdd_top``, ``core_clk``
     - 941 / 870.3
     - 888 / 869.3
   * - ``sdd_top``, ``lane_clk0``
     - 1,070 / 708.0
     - 1,011 / 707.0
   * - ``sdd_top``, ``lane_clk1``
     - 1,070 / 713.6
     - 1,011 / 712.6
   * - ``sdd_top``, ``lane_clk2``
     - 1,070 / 757.2
     - 1,011 / 756.2
   * - ``sdd_top``, ``lane_clk3``
     - 1,070 / 696.6
     - 1,011 / 695.6
   * - ``sdd_lane``, ``lane_clk``
     - 1,070 / 976.5
     - 1,011 / 975.5

The top's views of both grades are timed with the partition's views that
the flow wrote under grade 2's constraints. The partition's hand-off views
of the two grades differ only in that one ``minimum_period`` check, and it
does not enter the top's views, as the top's lower checks on the lane
clocks show.


Release 2.1: the sequencer and ring repairs
===========================================

Release 2.1 is release 2.0 with three faults of the frame sequencer and the
ring status mended in the RTL (*Balakar-SDD design review*, F1 to F3). The
partition's RTL does not change, and its layout is release 2.0's, built
again byte for byte (DEF 273888110d60). The top is laid out again from its
new RTL with the same floorplan, boundary, supplies, clock plan and routed
bank clock stage, and is signed off at both grades by its release run
(run 22).

What the chip sees
------------------

The ports, pins, outline, supplies, clocks, port budgets and constraints are
release 2.0's, and `Boundary`_ holds. Three behaviours change at the ports.

* The join window is timed from each lane's frame start at its port.
  Valid gaps before block index 10 no longer move it, so frame starts up to
  47 lane cycles apart always join and 51 or more never do, whatever the
  gaps (*Balakar-SDD specification*, Joining window).
* A lane reset or a gap hold-out of one lane between the frame starts of a
  frame no longer holds out the lanes that had joined that frame. They
  lose their alignment instead and find the others again once a frame
  completes (*Balakar-SDD specification*, Alignment and hold-out).
* A ``STATUS`` read in the ring cycle that takes a commit shows the
  transfers that it queues, so firmware that writes ``COMMIT`` and polls
  ``STATUS`` until bits 8 to 4 clear waits for the transfers to end.

``STATUS`` [15:12] ``REVISION`` still reads 2, as on release 2.0's die,
because the block's locked testbench checks that value. The chip's test
program and firmware therefore cannot tell release 2.1's die from release
2.0's by ``REVISION``, although the top's masks and five of its scan chains
differ (see below). The chip must carry that difference itself, for
example in its own revision register.

Scan chains of release 2.1
--------------------------

Every chain keeps its port, clock and polarity. The partitions' chains are
release 2.0's. The top's lane-domain chains take the frame-start counts,
their tags and the FIFOs' wider rows, and the core chain the sequencer's
synchronizers, reservations and opener records, so five of the top's
chains are longer and the chip's scan patterns for them must be made
again. Run 22's scan shift check saw the first bit of every chain after
exactly its length, with the polarity given.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, release 2.0 / 2.1
     - ``scan_out`` against ``scan_in``
   * - 0 to 15, in the partitions
     - ``lane_clk0`` to ``lane_clk3``
     - 869 or 870, unchanged
     - as in release 2.0
   * - 16 to 19, the top's part of lane 0 to 3's domain
     - ``lane_clk0`` to ``lane_clk3``
     - 792 / 814 each
     - not inverted
   * - 20, the core domain
     - ``core_clk``
     - 1,745 / 1,817
     - inverted
   * - 21, the ring domain
     - ``ring_clk``
     - 362 / 362
     - not inverted

Figures of release 2.1
----------------------

The figures come from run 22, one clean ``make signoff`` of commit 5c93f28
with the release bars: the top's DEF with SHA-256 f7c12bedd008 on the
partition's DEF 273888110d60.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (run 22)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Workload power (mW)
     - Static drop
   * - ``sdd_lane``
     - PASS
     - +100.7
     - +11.9
     - 15.88
     - 0.242%
   * - ``sdd_lane_grade2``
     - PASS
     - +42.7
     - +11.9
     - 16.76
     - 0.255%
   * - ``sdd_top``
     - PASS
     - +78.9
     - +10.0
     - 188.82 (goal 189.2)
     - 1.244%
   * - ``sdd_top_grade2``
     - PASS
     - +26.9
     - +10.0
     - 199.68 (goal 200.7)
     - 1.317%

Both levels together drop 1.463% on VDD at grade 1 and 1.548% at grade 2.
Timed flat, the top has +68.8 ps of setup slack at SS at grade 1 and
+16.8 ps at grade 2, from the sequencer's reservations to its opener
records, and +10.3 ps of hold slack at FF. The core clock reaches its
latest sink after 340.9 ps at SS with a skew of 19.7 ps, and the lane
clocks after 410.6 to 430.2 ps with skews of 14.8 to 37.8 ps. The bank
clocks lead the core clock's registers by 96.8 ps at SS as a group, and
each pin by at least 32.7 ps at FF after derates (lane 0's banks; lanes
1 to 3 at 42.2, 48.3 and 44.9 ps), and each macro stands within 5.7 ps of
its input registers. The routed bank clock stage made no edit. The top
holds 63 hold buffers (0.18% of its logic area) and no SLVT cell.


Release 2.2: short frames and REVISION
======================================

Release 2.2 is release 2.1 with the sequencer's handling of short frames
mended and ``REVISION`` set to 3 (*Balakar-SDD design review*, S1 to S4).
The partition's RTL does not change, and its layout is release 2.0's, built
again byte for byte (DEF 273888110d60). The top is laid out again from its
new RTL with the same floorplan, boundary, supplies, clock plan and routed
bank clock stage, and is signed off at both grades by its release run
(run 23).

What the chip sees
------------------

The ports, pins, outline, supplies, clocks, port budgets and constraints are
release 2.1's, and `Boundary`_ holds. Two behaviours change at the ports.

* A frame that ends early costs only itself. The lane's next frame takes its
  place in its slot, so when the four lanes send the same frames the whole
  frame after any number of short ones leaves at every skew up to 32 lane
  cycles, and each short frame counts once in ``FRAMES_DROPPED`` while no
  more than seven short frames come in a row; a longer run can count more.
  Release
  2.1 lost that whole frame whenever lanes 1 to 3 trailed lane 0, and
  release 2.0 lost it with short frames of 11 to 19 symbols.
* ``STATUS`` [15:12] ``REVISION`` reads 3, so the chip's test program tells
  release 2.2's die from release 2.1's and 2.0's, which both read 2.

Scan chains of release 2.2
--------------------------

Every chain keeps its port, clock and polarity, and the partitions' chains
are release 2.0's. The top's lane-domain chains lose the first words' tags
and the FIFOs' two bits a row, and gain the first-word and whole-frame
counts. The core chain gains their synchronizers, the pending slots and the
slots' counts of given-up places. The chip's scan patterns for chains 16 to
20 must be made again. Run 23's scan shift check saw the first bit of every
chain after exactly its length, with the polarity given.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, release 2.1 / 2.2
     - ``scan_out`` against ``scan_in``
   * - 0 to 15, in the partitions
     - ``lane_clk0`` to ``lane_clk3``
     - 869 or 870, unchanged
     - as in release 2.0
   * - 16 to 19, the top's part of lane 0 to 3's domain
     - ``lane_clk0`` to ``lane_clk3``
     - 814 / 800 each
     - not inverted
   * - 20, the core domain
     - ``core_clk``
     - 1,817 / 1,913
     - inverted
   * - 21, the ring domain
     - ``ring_clk``
     - 362 / 362
     - not inverted

Figures of release 2.2
----------------------

The figures come from run 23, one clean ``make signoff`` of commit 8a52108
with the release bars: the top's DEF with SHA-256 9ceeefc66ce2 on the
partition's DEF 273888110d60.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (run 23)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Workload power (mW)
     - Static drop
   * - ``sdd_lane``
     - PASS
     - +100.7
     - +11.9
     - 15.88
     - 0.242%
   * - ``sdd_lane_grade2``
     - PASS
     - +42.7
     - +11.9
     - 16.76
     - 0.255%
   * - ``sdd_top``
     - PASS
     - +71.4
     - +9.5
     - 189.03 (goal 189.2)
     - 1.245%
   * - ``sdd_top_grade2``
     - PASS
     - +19.4
     - +9.5
     - 199.91 (goal 200.7)
     - 1.318%

Both levels together drop 1.464% on VDD at grade 1 and 1.549% at grade 2.
Timed flat, the top has +64.8 ps of setup slack at SS at grade 1 and
+12.8 ps at grade 2, from a slot's joined lanes to another slot's state,
and +10.4 ps of hold slack at FF. The core clock reaches its latest sink
after 331.6 ps at SS with a skew of 6.6 ps, and the lane clocks after 398.2
to 426.8 ps with skews of 14.9 to 32.8 ps. The bank clocks lead the core
clock's registers by 90.3 ps at SS as a group, and each pin by at least
31.9 ps at FF after derates (lane 0's banks; lanes 1 to 3 at 42.2, 37.7 and
40.3 ps), and each macro stands within 5.1 ps of its input registers. The
routed bank clock stage made no edit. The top holds 92 hold buffers (0.22%
of its logic area) and no SLVT cell.


Release 2.3: frames far apart and REVISION
==========================================

Release 2.3 is release 2.2 with the sequencer's join rule mended, so that
frame starts 51 or more lane cycles apart never leave as one frame after
short frames on one lane, and ``REVISION`` set to 4 (*Balakar-SDD design
review*, J1 to J3). The partition's RTL does not change, and its layout is
release 2.0's, built again byte for byte (DEF 273888110d60). The top is laid
out again from its new RTL with the same floorplan, boundary, supplies and
clock plan, with the taps' insertion aim lowered to 325 ps (run 24), and is
signed off at both grades by its release run (run 24).

What the chip sees
------------------

The ports, pins, outline, supplies, clocks, port budgets and constraints are
release 2.2's, and `Boundary`_ holds. Two behaviours change at the ports.

* Frame starts 51 or more lane cycles apart never leave as one frame,
  whatever short frames come before them. Release 2.2 delivered a frame
  whose lanes started 80 lane cycles apart when one lane sent two short
  frames of 40 symbols first, and one with a lane 60 lane cycles late after
  another lane's short frame. Such a frame is now dropped and counted, and
  no lane that joined it is held out. When the four lanes send the same
  frames, the whole frame after any number of short ones still leaves at
  every skew up to 32 lane cycles.
* ``STATUS`` [15:12] ``REVISION`` reads 4, so the chip's test program tells
  release 2.3's die from release 2.2's (3).

Scan chains of release 2.3
--------------------------

Every chain keeps its port, clock and polarity, and the partitions' chains
are release 2.0's. The core chain gains the lanes' start ages and the slots'
marks, 60 flops, and the chip's scan patterns for chain 20 must be made
again. Run 24's scan shift check saw the first bit of every chain after
exactly its length, with the polarity given.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length, release 2.2 / 2.3
     - ``scan_out`` against ``scan_in``
   * - 0 to 15, in the partitions
     - ``lane_clk0`` to ``lane_clk3``
     - 869 or 870, unchanged
     - as in release 2.0
   * - 16 to 19, the top's part of lane 0 to 3's domain
     - ``lane_clk0`` to ``lane_clk3``
     - 800 / 800 each
     - not inverted
   * - 20, the core domain
     - ``core_clk``
     - 1,913 / 1,973
     - inverted
   * - 21, the ring domain
     - ``ring_clk``
     - 362 / 362
     - not inverted

Figures of release 2.3
----------------------

The figures come from run 24, one clean ``make signoff`` of commit d7939d8
with the release bars: the top's DEF with SHA-256 bf8fbfbbf413 on the
partition's DEF 273888110d60.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (run 24)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Workload power (mW)
     - Static drop
   * - ``sdd_lane``
     - PASS
     - +100.7
     - +11.9
     - 15.88
     - 0.242%
   * - ``sdd_lane_grade2``
     - PASS
     - +42.7
     - +11.9
     - 16.76
     - 0.255%
   * - ``sdd_top``
     - PASS
     - +74.6
     - +12.0
     - 189.04 (goal 189.2)
     - 1.245%
   * - ``sdd_top_grade2``
     - PASS
     - +22.6
     - +12.0
     - 199.92 (goal 200.7)
     - 1.318%

Both levels together drop 1.463% on VDD at grade 1 and 1.549% at grade 2.
Timed flat, the top has +66.7 ps of setup slack at SS at grade 1 and
+14.7 ps at grade 2, from lane 0's FIFO into a slot's too-old mark, and
+7.3 ps of hold slack at FF. The core clock reaches its latest sink after
329.5 ps at SS with a skew of 9.4 ps, and the lane clocks after 410.6 to
418.2 ps with skews of 19.9 to 32.9 ps. The bank clocks lead the core
clock's registers by 88.3 ps at SS as a group, and each pin by at least
30.0 ps at FF after derates (lane 0's banks; lanes 1 to 3 at 41.2, 37.6 and
38.3 ps), and each macro stands within 5.8 ps of its input registers. Lane 1's
bank buffers take the spine repeater's output, as in release 2.2, since the
taps are now delayed for the offset only up to an insertion of 325 ps. The
routed bank clock stage made no edit. The top holds 307 hold buffers (0.58%
of its logic area) and no SLVT cell.


What rests on the SRAM model
============================

The kit gives ``fakeregfile_128x64`` one timing view, at the typical corner,
and no layout. Several of the figures above rest on that.

* Timing through the banks is an estimate. The typical view serves at SS and
  FF, with its delays derated by 0.90 early and 1.10 late (twice the cells'
  derate) and its setup and hold checks by 1.10 both ways.
* The bank clock offset was sized from that view (50 ps of hold at a macro
  input and 218 ps of clock-to-output), so the planned 30 ps lead at FF and
  the hold slack left into the macros are estimates too.
* The banks' power is taken as 3 mW each, so the block's power and static
  drop are estimates, and the worst VDD drop of the top sits at a bank.
* No port arc of the top's timing views passes through a bank, so the
  views' arcs do not rest on the bank model, though the paths inside the
  block that pass through the banks do.
* The GDS holds the banks without layout, and the rule deck and the layout
  check took them as their LEF pins (run 12). The chip's merge must supply
  the real macro.

When the chip brings a characterized SRAM, the timing of the top, the bank
offsets and the drop must be taken again.


Open items
==========

Both levels gave SIGNOFF PASS in run 17, also with ``--release``, with
+64.7 ps of setup slack at SS and +16.0 ps of hold slack at FF over both
modes at the top, and every target check passed: release 1.3 is signed off.
One own item stands open in ``signoff/pending``: the top's own workload
power is 77.2 mW against the aim of 70.0 mW, an aim of this release and not
a limit. The bank lead at FF has little margin (30.6 ps against 30 ps, see
Scheduled offsets). Two of the top's 30 drawn mutants and four of its
20 control mutants survive sign-off's mutant check, which passes at 93.3% and
80%. Each changes no output with legal inputs by a reading of the RTL, not by
proof. Every clock figure in these notes outside `Release 2.0 and the two
speed grades`_ is that of run 17, and must be taken again after any change
to the clock trees.

Of release 2.0's own items, the bank lead is closed and the power stays
open.

* The bank lead is closed by run 20. On run 19's top lane 2's eight bank
  clock pins led by only 24.4 to 26.2 ps at FF after derates, and
  ``u_bank11`` stood 15.0 ps from its input registers. On run 20's top
  every pin leads by 33.0 ps or more and every macro stands within 5.4 ps
  (see `Bank clocks`_).
* The top's own workload power stays open against the aim of 70.0 mW, an
  aim and not a limit, set at grade 1's clocks. Run 20's top draws 77.0 mW
  of its own at grade 1's clocks and 81.1 mW at grade 2's (*Workload power
  of the top*).

Release 2.1 keeps the power aim open: its top draws 77.3 mW of its own at
grade 1's clocks and 81.5 mW at grade 2's (run 22). Lane 0's banks
lead by 32.7 ps at FF, 2.7 ps over the bound, and the top's flat setup at
grade 2 is +16.8 ps, on the sequencer's reservation paths (see `Figures of
release 2.1`_). ``REVISION`` reads 2 as on release 2.0's die.

Release 2.2 keeps the power aim open: its top draws 77.5 mW of its own at
grade 1's clocks and 81.7 mW at grade 2's (run 23). Lane 0's banks lead by
31.9 ps at FF, 1.9 ps over the bound, and the top's flat setup at grade 2 is
+12.8 ps, inside the sequencer (see `Figures of release 2.2`_).

Release 2.3 keeps the power aim open: its top draws 77.5 mW of its own at
grade 1's clocks and 81.7 mW at grade 2's (run 24), and the block 189.04 mW,
0.16 mW under the goal. Lane 0's banks lead by 30.0 ps at FF, at the bound,
and the top's flat setup at grade 2 is +14.7 ps, into a slot's too-old mark
(see `Figures of release 2.3`_).
