========================
Floorplan and power grid
========================

The top, ``sdd_top``, is laid out along its data flow. Symbols enter on the
west edge, cross each lane's partition, move into the core clock through the
lane's FIFO, are written into the lane's four banks, and leave as LLRs on the
east edge. Each lane owns a horizontal stripe, lane 0 at the bottom. The four
partitions stand one above the other on the west edge, and two columns of
eight banks stand east of them with the crossbars between the columns, so the
die is tall and narrow.

The scripts in ``flow/sdd_top`` find every object by query and derive every
position from the views, so the floorplan follows the partition's LEF when its
outline changes. The figures below are those for the abstract of the routed
partition, 84.458 x 84.62 um. Timing and drop figures rest on the partition's
abstract and on the SRAM's typical-only model, and are estimates.

.. figure:: floorplan.png
   :width: 45%

   The floorplan, north up. The partitions stand on the west edge, the bank
   columns with their halos in the east, and the keep-out is hatched in the
   north-east corner.


Outline
=======

We build the core from bands. Across the core, west to east, they are the
port strip, the partitions, the lane interfaces and FIFOs, the west bank
column, the crossbars, the east bank column and the output registers. Up the
core they are a margin, the four partitions with a channel between each pair,
and a margin. The core is then rounded up to whole sites (0.054 um) and rows
(0.27 um), and the die adds 1.08 um (four rows) on every side.

.. list-table:: Bands across the core
   :header-rows: 1

   * - Band
     - Width (um)
     - Holds
   * - Port strip
     - 4.05
     - port registers and buffers of the west ports
   * - Partitions
     - 84.458
     - ``u_lane0`` to ``u_lane3``
   * - Lane interfaces and FIFOs
     - 10.0
     - ``u_lane_if``, ``u_fifo``
   * - West bank column
     - 8.36
     - banks 4l and 4l+1 of each lane
   * - Crossbars
     - 24.0
     - write and read crossbars, bank input registers, sequencer
   * - East bank column
     - 8.36
     - banks 4l+2 and 4l+3 of each lane
   * - Output registers
     - 6.0
     - the 258 east outputs
   * - Core
     - 145.228, rounded to 145.26
     - 2,690 sites

.. list-table:: Bands up the core
   :header-rows: 1

   * - Band
     - Height (um)
   * - Margins
     - 2 x 4.05
   * - Partitions
     - 4 x 84.62
   * - Channels
     - 3 x 10.0
   * - Core
     - 376.58, rounded to 376.65 (1,395 rows)

The die is 147.42 x 378.81 um (55,844 um2) and the core 145.26 x 376.65 um.

The crossbar band is set by the keep-out rather than by its cells. The
keep-out's west edge must stay east of the lane interfaces and FIFOs, or it
would push lane 3's FIFO logic away from its partition. The die is
2.16 + 4.05 + 84.458 + 10 + 2 x 8.36 + w + 6 um wide for a crossbar band of w,
so the keep-out's west edge lies w - 21.2 um east of the FIFO band. We take
24 um, which leaves 2.8 um. The script widens the band further only where the
top's cells would fill more than half of the free rows.

The top's cells fill little of the rows. After the scan swap they take
2,692 um2. The free rows are the core less the partitions (4 x 7,147 um2), the
banks with their halos (16 x 12.36 x 37.6 um) and the keep-out (2,025 um2),
which leaves 16,664 um2, so the top stands at 16.2%. Placement, the clock
trees and the repairs bring the top's cells to 3,510 um2.


Partitions
==========

The partitions stand upright (R0) with their west edges 4.05 um inside the
core, lane 0 at the bottom. Each has a halo of 0.54 um (two rows), which keeps
its edge pins clear and leaves most of the port strip to the port registers.

.. list-table::
   :header-rows: 1

   * - Partition
     - Lower-left corner (um)
     - Gap to the north (um)
   * - ``u_lane0``
     - 5.136, 5.136
     - 9.89
   * - ``u_lane1``
     - 5.136, 99.648
     - 10.13
   * - ``u_lane2``
     - 5.136, 194.400
     - 9.89
   * - ``u_lane3``
     - 5.136, 288.912
     - 5.28 to the die edge

Channels stay within 10.13 um, below the 12 um allowed. Partitions route on M1
to M6 and the top on M1 to M7. Because M7 runs north to south, top wires cross
a partition only that way, and every east-west top wire uses a channel or the
margins. The channel north of each partition carries its lane's clock from
the west port to the partition's clock pin and on to the lane interface.


Bank columns
============

Each bank is a ``fakeregfile_128x64`` of 8.36 x 33.6 um with all its pins on
the west edge in M4. The west column is mirrored (MY), so its pins face east,
and the east column is upright (R0), so its pins face west. Both columns face
the crossbar band. Lane l owns banks 4l to 4l+3. Banks 4l and 4l+1 stand in
the west column and 4l+2 and 4l+3 in the east column, the lower number to the
south.

The two banks of a lane in one column stand 0.48 um apart (ten M4 tracks).
Each bank has a supply bar and pins on its lower edge, which would touch the
obstruction of the bank below if they abutted. Every bank has a halo of 2 um,
in which no rows are made.

A lane's pair of banks is centred on its partition as far as the keep-out and
the pair to the north allow. We place the pairs from lane 3 down. The
keep-out's south edge, less the halo, caps lane 3's pair. Each pair below is
capped 4 um (two halos) under the pair above it. Both columns reach into the
keep-out's x range, so both are pushed alike.

.. list-table::
   :header-rows: 1

   * - Lane
     - Banks (west, east)
     - Pair from y to y (um)
     - South of the partition's centre (um)
   * - 0
     - 0, 1 and 2, 3
     - 13.632 to 81.312
     - 0
   * - 1
     - 4, 5 and 6, 7
     - 108.144 to 175.824
     - 0
   * - 2
     - 8, 9 and 10, 11
     - 192.480 to 260.160
     - 10.42
   * - 3
     - 12, 13 and 14, 15
     - 264.144 to 331.824
     - 33.25

The west column stands at x = 99.576 um, 10 um east of the partitions, and
the east column at x = 131.976 um, 6 um inside the core's east edge. Lane 3's
banks end 2 um below the keep-out and 33.25 um south of their partition, so
its write crossbar drives the longest wires of the top.


Keep-out
========

The reference PLL beside the block owns the 45 x 45 um north-east corner of
the die, from (102.42, 333.81) to (147.42, 378.81) um. A hard placement
blockage and routing obstructions on M1 to M7 cover it, and no row reaches
into it. Rows whose rail would run within 0.5 um of it end 0.5 um west of it,
so that no rail via, and no strap end trimmed back to a via, lies within a
spacing of its edge. M8 and M9 cross it. No pin stands on its edges.

The global placer takes the blockage as density only and can leave a cell
inside it, which only legalization would clear. After global placement the
flow moves any such cell the shorter way out, west or south, to 0.5 um beyond
the edge, before the scan chains are stitched by location.


Pins
====

Every pin is placed by the script, on a track of M4 on the west and east
edges and of M5 on the north and south edges, at least two tracks from its
neighbours.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Position
   * - West
     - ``laneN_symbols``, ``laneN_valid``, ``laneN_frame_start``,
       ``scan_in`` and ``scan_out`` 4N to 4N+3
     - each facing the partition pin it meets, so the port strip is crossed
       straight
   * - West
     - ``scan_in`` and ``scan_out`` 16+N
     - 1 um north of the partition's highest scan pin
   * - West
     - ``lane_clkN``, ``laneN_rst_n``
     - in the channel north of partition N (for lane 3 the north margin),
       the reset 1 um south of the clock
   * - East
     - ``llr_data`` of LLR n, for n mod 4 = N
     - spread over stripe N in ascending order, lane 3's ending 1 um below
       the keep-out
   * - East
     - ``llr_valid``, ``llr_cw_start``
     - in the channel between lanes 1 and 2
   * - South
     - ``ring_in_data[31:0]``, ``ring_in_valid``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out_valid``, ``ring_out_data[0:31]``
     - in this order, west to east, spread from the partitions' east edge to
       the core's
   * - North
     - ``core_clk``, then ``core_rst_n``, ``scan_en``, ``scan_in[20]``,
       ``scan_out[20]``, ``scan_in[21]``, ``scan_out[21]``
     - the clock 2 um west of the keep-out, the others 1 um apart westward

On the current outline ``core_clk`` stands at x = 100.416 um, at the head of
the trunk that runs down the crossbar band.


Power grid
==========

The grid has rails on M1 and M2 and a ladder of straps from M5 to M9. Each
strap layer carries VSS and VDD in pairs. M9 straps are the block's supply
pins.

Limit
-----

The top may drop 2.5% of the supply, and a partition 0.5% more below its M6
pins. At 0.63 V that is 15.75 mV, and at the typical 0.70 V, at which the drop
is judged, 17.5 mV. We design to 15.75 mV.

The banks set the grid. At 3 mW each, a column of eight draws 24 mW (34 mA a
net at 0.70 V) over 8.36 x 336 um, or 8.5 W/mm2, where the sixteen banks
spread over the die would give 0.79 W/mm2. That is about eleven times, so
the columns get their own wide M9 straps along their full height and dense
straps over every bank.

Standard cells
--------------

The rows lie in bands between the macros: the port strip, the channels over
the partitions' x range, the FIFO band, the crossbar band and the output band,
and up the core the margins and the channels. Each strap layer below M8 is
laid out band by band, with a pair at both ends of the rows, so that no rail
or strap is fed from one end only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - VSS to VDD (um)
     - Pitch of a net (um)
     - Rule
   * - M1, M2
     - 0.018
     - 0.27
     - 0.54
     - on every row edge
   * - M5
     - 0.12
     - 0.072
     - at most 5.4
     - at both ends of every band's rows
   * - M6
     - 0.288
     - 0.096
     - at most 10.8
     - along both edges of each channel and margin
   * - M7
     - 0.544
     - 0.544
     - at most 21.6, and 10.8 over the partitions
     - at both ends of every band's rows
   * - M8
     - 2.0
     - 1.6
     - 7.2
     - over the whole die
   * - M9
     - 2.0
     - 1.6
     - 7.2
     - centred in the bands between the columns

A 16 um bump pad thus always covers two M9 straps of its net. The M5 pitch
keeps a rail's current within 2.7 um of a strap. Before the straps were laid
at both ends of every band, rails in the crossbar band ran up to 10 um from
the nearest M5 strap and dropped 22 mV at their ends.

Over the bank columns
---------------------

Over each column a VSS and a VDD strap, each about 3.6 um wide and 1.0 um
apart, fill the column's width along the core's full height. Over each bank a
macro grid joins the bank's 45 M4 bars of each net to M5 straps (0.12 um,
pitch 1.08 um), M6 straps (0.288 um, pitch 2.16 um) and M7 straps (0.544 um,
pitch 4.32 um), which meet the M8 straps. The macro grid's halo of 2 um keeps
the crossbar band's straps off the pin edge. The grid generator leaves out a
strap that reaches into a bank's halo, so the regular M9 straps keep 1 um
clear of the halos.

Over the partitions
-------------------

The partitions' supply pins are their M6 straps, 0.288 um wide in pairs every
5.4 um. The M7 straps of the partitions' band, one of each net at most 10.8 um
apart, cross them, and a macro grid over each partition makes only the vias
between the two. A macro grid with straps of its own would take the
standard-cell grid's M7 straps out of the channels as well, and leave the
channels' rails without a way up.

Vias
----

Via arrays between M6 and M7 and between M7 and M8 use a cut pitch of
0.078 um, and between M8 and M9 of 0.114 um, the spacings the rule deck
wants.

Estimated drop
--------------

We estimated the static drop with the router's own analysis on the top after
global placement. Resistances were those the sign-off takes (0.401 ohm a
square on M8 and M9), each bank drew 3 mW and each bump fed the grid over its
16 um pad. The top's cells drew 16 mW by their default activity. We did not
know the partitions' power, so we took two cases.

.. list-table::
   :header-rows: 1

   * - Each partition
     - Total
     - VDD drop
     - VSS drop
     - Worst place
   * - 15 mW
     - 124 mW
     - 7.3 mV (1.04%)
     - 5.3 mV (0.76%)
     - crossbar band beside lane 1's banks
   * - 75 mW
     - 364 mW
     - 10.3 mV (1.48%)
     - 13.5 mV (1.93%)
     - the partitions

The 75 mW case is the partition's own netlist with the default activity,
which overstates a datapath of this kind. With M8 and M9 straps 1.6 um wide
that case dropped 2.26% on VSS, so both are 2.0 um wide, the most M8
allows.


Bumps
=====

Each net has a bump every 50 um in x and y, and the VSS lattice sits 25 um off
the VDD lattice in both. The pattern is centred on the die with every 16 um
pad inside it. On the current die that gives six columns 25 um apart, from
x = 11.21 um, and fifteen rows 25 um apart, from y = 14.405 um, and VDD
where both indices are even and VSS where both are odd.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump x (um)
     - Bump y (um)
   * - VDD (24)
     - 11.21, 61.21, 111.21
     - 14.405, 64.405, 114.405, 164.405, 214.405, 264.405, 314.405, 364.405
   * - VSS (21)
     - 36.21, 86.21, 136.21
     - 39.405, 89.405, 139.405, 189.405, 239.405, 289.405, 339.405

A bump feeds the grid at points every 4 um along each M9 strap of its net
whose centre lies under the pad, from 8 um below the bump to 8 um above it.
The VDD bumps at x = 111.21 um land on the west column's VDD strap, and the
VSS bumps at x = 136.21 um on the east column's VSS strap.
``flow/sdd_top/bumps.toml`` lists the 415 points as the sign-off's
``power.sources``. The grid stage writes the points of the grid it has just
built and stops when they differ from that file, so a new outline cannot pass
with stale feeds.


Clock trees
===========

The tree builder makes the leaves of every clock, and the top's own scripts
build what the plan fixes around it: the core clock's trunk, the early bank
clocks and the join of each lane clock to its partition. All figures here
are at the slow corner unless marked, after routing and extraction, with the
5% derates, and rest on the partition's view and the SRAM's typical model.

Core clock trunk
----------------

``core_clk`` enters at x = 100.416 um on the north edge. The trunk is a
small tree of equal depth down the middle of the crossbar band (x = 119.96
um). A head buffer under the port drives a repeater on the spine, which
drives a centre node halfway between the stripes. The centre node drives a
pair node for stripes 0 and 1 and one for stripes 2 and 3, and each pair
node drives the taps of its two stripes. Every tap therefore stands behind
the same four cells, and the wires from the centre node to the taps are all
about 135 um long. The taps stand at the mean height of their registers,
and the northmost below the keep-out. The trunk is ``BUFx16f`` and the taps
``BUFx12f``, both low-Vt, like the builder's own clock buffers, and the
trunk nets are routed on M6 and M7. Each register of the core domain hangs
on the tap of the stripe it stands in (1,733 registers: 361, 597, 428 and
347 from south to north), except that the 576 registers in front of a
bank's inputs always hang on the tap of the bank's own lane. The builder
makes the tree below each tap and keeps the trunk.

Before routing, the stages measure as follows at SS (FF): the head's output
30.3 ps (16.7 ps), the repeater 72.3 ps (46.2 ps), the centre node 121.2 ps
(78.1 ps), the pair nodes 187.3 and 192.5 ps (127.3 and 132.7 ps). An
earlier trunk chained one node a stripe from north to south, so that stripe
0's tap stood behind five trunk cells and stripe 3's behind two. The builder
then delayed the northern stripes' trees to match the southern ones, and the
core insertion reached 345.5 ps against 350 ps, which left no room to delay
lane 0's registers for the bank offset.

Bank clocks
-----------

Each bank has a write and a read clock gate, and each gate drives one macro
clock pin of 25 fF. An ``ICGx1`` gave that pin a slew of almost 400 ps, so
the 32 bank gates are sized to ``ICGx8DC``. The gates are taken off
``core_clk`` before the builder runs, which would otherwise balance the macro
pins with the registers. Once the tree stands, each lane gets a bank clock
buffer for its four gates in each column, which stands among those gates and
hangs on the centre node. The banks thus branch off one stage ahead of the
pair nodes, and that stage, the taps and the leaf trees give most of the
offset. Where a lane's banks still lead by less than ``BANK_OFFSET`` (95 ps)
less 5 ps, its stripe's tap is delayed by a ``BUFx4`` stage of about 25 ps,
or a ``BUFx12f`` stage where the full stage takes the stripe's latest
register past 330 ps before routing; a stage that passes it is taken out
again. The other stripes' taps are then delayed towards the latest one,
until ``core_clk`` is within 40 ps.

A lane whose banks still lead by too little takes its bank clock from the
spine repeater instead, one trunk stage earlier. A lane whose bank buffers
stand within 60 um of the repeater (lanes 2 and 3 in release 1.3) is then
trimmed by ``BUFx4`` or ``BUFx12f`` stages beside its buffers, until its
lead at FF is down to that of the far lanes, so that each macro stays within
15 ps of the group against its own registers. A far lane (lanes 0 and 1) is
trimmed only by a weak RVT pad ahead of each gate, where the lead at SS is
over 100 ps, since the pad's delay shrinks more from SS to FF than the LVT
trunk's. Stages spread along a far lane's wire, repeaters on it, a
double-width spine net or the centre node as its source all left lane 0 with
less lead at FF (run record *Top implemented again for release 1.3*).

The insertion limit binds the register side. The trunk down to the centre
node is common to both sides and takes about 120 ps at SS, the pair node,
the tap and the leaf tree about 190 ps more, and the bank side about 100
ps. At the fast corner the lead shrinks to about 0.6 times that at the slow
corner, because the long wires to the outer lanes' banks do not speed up
with the cells, and the derates take a further 26 ps off it.

Lane clocks
-----------

Each lane clock enters in the channel north of its partition. The builder
would time a partition by the latest register in its view, which would
clock the top's lane registers about 120 ps after the partition's own port
registers. The partition's clock pin is therefore taken off before the
builder runs, and joined to the port once the tree stands. The top's
registers are then held to the pin's arrival plus the partition's earliest
register, which the view's ``min_clock_tree_path`` gives (215 ps with the
early derate taken off). Delay stages ahead of the top's tree, or ahead of
the pin where the top's tree comes out later, bring the two within 8 ps.

Results
-------

The figures below are those of ``make check-clocks-sdd_top`` on the routed
top, measured midway between the early and the late arrival, with the
results of the earlier chained trunk (run record *Top clock trees, routing
and GDS*) beside them. The bank lead at the fast corner is the input
registers' early arrival less the macro pin's late one. The own checks in
*Sign-off scripts* measure the same targets on the whole design, flat, and
come out a few picoseconds apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Chained trunk
     - Trunk of equal depth
     - Release 1.3 (run 17)
   * - ``core_clk`` insertion
     - 350 ps
     - 323.9 ps
     - 319.8 ps
     - 319.6 ps
   * - ``core_clk`` skew, SS and FF
     - 80 ps
     - 36.5 and 32.3 ps
     - 8.3 and 8.0 ps
     - 22.9 and 15.4 ps
   * - bank lead at SS, lanes 0 and 3
     - 80 to 100 ps
     - 71.9 to 76.2 ps (lane 0)
     - 79.5 to 85.1 ps
     - 99.9 to 103.5 ps (lane 0), 75.1 to 82.1 ps (lane 3)
   * - bank lead at SS, lanes 1 and 2
     - 80 to 100 ps
     - 78.9 to 102.7 ps
     - 90.0 to 101.1 ps
     - 88.9 to 92.4 ps (lane 1), 63.6 to 65.4 ps (lane 2)
   * - bank lead at FF after derates
     - at least 30 ps
     - 23.7 ps (lane 0)
     - 28.7 ps (lane 3), 39.4 ps or more in lanes 1 and 2
     - 26.6 to 27.6 ps (lane 2), 39.1 ps or more elsewhere
   * - spread of a macro's input registers at FF
     - 15 ps
     - 26.4 ps at ``u_bank1`` ``rclk``
     - 6.6 ps or less
     - 8.5 ps or less
   * - lane clock insertion, port to every register
     - 595 ps
     - 387.0 to 404.8 ps
     - 386.9 to 404.7 ps
     - 386.8 to 414.5 ps
   * - lane clock skew
     - 100 ps
     - 12.5 to 29.6 ps
     - 12.2 to 29.9 ps
     - 9.6 to 16.5 ps
   * - hold buffers
     - under 10% of the cell area
     - 5.75%
     - 5.6%
     - 0.77%

In the trunk of equal depth the outer lanes' banks still led by less than
30 ps at the fast corner, and one pin of each of the outer and the inner
lanes fell 0.5 ps and 1.1 ps outside the band at SS. In release 1.3 lane
0's banks take a clock feed of their own from the spine repeater's input,
and the centre node waits behind one delay stage (run 17). Against all of
the clock's registers, as the own offset check measures it, every bank then
leads by 30.6 ps or more at FF after derates below the common pin, where
lane 0's banks had led by only 24.6 to 26.2 ps in run 16. Against its own
input registers with the derates on the whole path, as in this table, lane
2's banks lead by only 26.6 to 27.6 ps at FF, and lanes 2 and 3 lead by less
than 80 ps at SS, having been trimmed for their lead at FF, while lane 0's
banks lead by up to 103.5 ps at SS. The spread at ``u_bank1`` came from one of its read
address registers, which stood north of the stripe boundary and hung on
stripe 1's tap, 25 ps earlier than its neighbours. It is gone now that every
input register of a bank hangs on its lane's tap.

Checks in the flow
==================

The scripts stop the flow when the floorplan breaks one of its rules:

- the four partitions or sixteen banks are not found by name
- a bank pair does not fit below the keep-out
- a port is missing or stands anywhere but on the track it was given (the pin
  placer moves a pin off a blocked region without an error)
- a supply pin is off its net, or a grid shape is cut off
- the bump feeds in ``flow/sdd_top/bumps.toml`` are not those of the grid

The router's rule checker finds nothing on the routed top, and the static
drop above was run after global placement. The sign-off run on the routed top
gives the rule deck and the drop with the workload's activity.
