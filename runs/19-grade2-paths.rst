Speed grade 2: the first build with grade 2's constraints, and its paths by class
=================================================================================

This run builds both levels from the sources that take ECO 2 and
``REVISION`` 2, with grade 2's constraints (core 888 ps, lanes 1011 ps) and
release 1.3's flow settings, takes the top through its clock trees and
routing, signs off the same layouts under all four configurations, and reads
grade 2's paths class by class before any closure work. Nothing here is a
release: release 1.4 (run 18) stays the signed-off one.

Builds
------

Each build is ``make final-sdd_lane views-sdd_lane final-sdd_top
views-sdd_top image-sdd_lane image-sdd_top THREADS=8`` in the working tree.

Three builds showed three things that a die for both grades must not do.
The first (about 8 minutes for both levels):

* The partition's outline grew by one site, to 84.512 x 84.62 um (7,151.4
  um2, above the goal of 7,150 um2), because the flow sized the core from the
  netlist, which grade 2's synthesis made 1.4 um2 larger (3,943.9 against
  3,942.5 um2 with scan flops). The floorplan now keeps release 1.1's core
  of 82.458 x 82.62 um (``KEPT_CORE_SIZE``) and fails above 62% of it.
* The pin placer put the partition's pins after the new placement, and the
  top's pins, which face them, moved with them: sign-off's ``[frozen]``
  check against release 1.2 found 268 pins moved and 236 changes of pin
  order. The floorplan now places the partition's 199 signal pins from
  release 1.1's DEF (``signoff/released/sdd_lane_1.1.def``, written from
  the DEF with SHA-256 ea518662df38 by ``flow/sdd_lane/released_pins.py``),
  and ``signoff/sdd_lane.toml`` and ``signoff/sdd_lane_grade2.toml`` freeze
  the partition's ports, pins, pin order and outline against it.

The second build, from commit c1d6976 (8.2 minutes), passed the ``[frozen]``
checks of both levels, and both partition configurations gave SIGNOFF PASS
on its partition. Its top failed sign-off's electrical check at both grades
(``port_buffers: 1 ports meet logic with no buffer or pad between:
lane2_frame_start``): the timing-driven placement's repairs had taken the
port buffers of seven lane inputs and driven an ``AND2`` from the port, and
for lane 2's frame start no later repair put a buffer back. Release 1.3's
build had the same four frame starts bare after placement, and its repairs
had happened to buffer all of them for wire length. After global placement
the top now puts a buffer, kept from the repairs, beside every data input
whose net reaches anything but buffers (``flow/sdd_top/port_buffers.tcl``);
it buffered seven.

The third build, of the top alone from placement on commit 4830e6b (4.3
minutes), gave the top DEF 77726089cfdb (147.42 x 378.81 um) on the second
build's partition, DEF 273888110d60 (84.458 x 84.62 um, 60.7% of the core
routed). Every figure below is from these two layouts. The flow's own
timing of the finished levels, with the partition as its timing views at the
top and grade 2's constraints, gave setup +35.5 ps and hold +13.1 ps on the
partition and setup +62.0 ps and hold +12.2 ps on the top, with no router or
antenna violation. The top's 320 spare cells stand
again in their 20 groups, all tied and unused.

.. image:: ../doc/images/sdd_top.png
   :width: 240px
   :alt: Routed top of run 19, built with grade 2's constraints

Sign-off
--------

The four configurations judged the same two layouts, each with ``signoff
run signoff/NAME.toml --record`` into its own folder (``build/LEVEL/signoff``
for grade 1, ``build/LEVEL/signoff_grade2`` for grade 2), the partitions'
two runs side by side on three threads each and then the tops' two on six.
``--record`` wrote each run's figures to ``runs/signoff.csv``, which had no
rows for the grade 2 configurations, so the ``record`` check of each run is
not applicable::

    SIGNOFF PASS sdd_lane: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdd_lane_grade2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS sdd_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS sdd_top_grade2: 30 passed; not applicable: antenna, rebuilt, faults, record

Sign-off's figures of the two grades on the same layouts (slack in ps, with
the partition as its Liberty views at the top):

=================================  ==========  ==========  ==========  ==========
Figure                             sdd_lane    grade 2     sdd_top     grade 2
=================================  ==========  ==========  ==========  ==========
setup at SS, ``func``              +100.7      +42.7       +116.3      +64.3
setup at SS, ``shift``             +5,993.9    +5,993.9    +193.8      +193.8
hold at FF, both modes             +11.9       +11.9       +12.3       +12.3
workload power at TT (mW)          15.88       16.76       188.48      199.32
power goal (mW)                    n/a         n/a         189.2       200.7
static drop, worst rail            0.242%      0.255%      1.242%      1.315%
mutants caught, all / control      n/a         n/a         28 / 30,    28 / 30,
                                                           16 / 20     16 / 20
=================================  ==========  ==========  ==========  ==========

Both tops keep release 1.2's ports, pins, pin order and outline and both
partitions release 1.1's (``frozen``, 4 of 4 items each). The crossings and
exceptions checks pass at grade 2 with every crossing bounded by 888 ps
(G6). Each grade's workload run drives the ring at 10 ns, which the power
check matches against the constraint (G2). The mutants that survive are
those of release 1.3 (25 and 28 of the draw over the whole top, 92, 94, 95
and 104 of the control draw).

Paths by class
--------------

``make paths`` times each level flat, the partitions' routed netlists and
parasitics under their instances, at SS for setup and at FF for hold, under
each configuration's constraints (``scripts/targets/path_classes.py``). The
table gives the worst slack in ps and the failing endpoints at each grade on
this one layout, and, for reference, on release 1.3's layout (run 18's build)
timed at grade 2 with the same script.

.. list-table::
   :header-rows: 1
   :widths: 28 16 16 18 22

   * - Class
     - Grade 2
     - Grade 1
     - Release 1.3's layout at grade 2
     - SLVT that would close it
   * - add-compare-select loop (into ``pm``)
     - +38.1, 0
     - +96.1, 0
     - -12.1, 52
     - none needed; 5 partition cells (0.02%) on release 1.3's layout
   * - decision registers' late group, into it
     - +35.5, 0
     - +93.5, 0
     - -17.2, 388
     - none needed; 58 partition cells (0.19%) on release 1.3's layout
   * - decision registers' late group, out of it
     - +117.8, 0
     - +175.8, 0
     - +73.4, 0
     - none needed
   * - SRAM read through the bank select
     - +457.6, 0
     - +509.6, 0
     - +464.1, 0
     - none needed
   * - write crossbar into the banks
     - +247.3, 0
     - +299.3, 0
     - +201.4, 0
     - none needed
   * - out of the partitions into the FIFOs
     - +249.0, 0
     - +307.0, 0
     - +185.8, 0
     - none needed
   * - into the partitions
     - +528.5, 0
     - +586.5, 0
     - +479.7, 0
     - none needed
   * - FIFO entries to the read side
     - +433.6, 0
     - +433.6, 0
     - +422.1, 0
     - none needed
   * - lane inputs (480 ps budget)
     - +159.6, 0
     - +217.6, 0
     - +176.2, 0
     - none needed
   * - LLR outputs (380 ps budget)
     - +222.0, 0
     - +274.0, 0
     - +216.2, 0
     - none needed
   * - scan inputs in ``func`` (480 ps budget)
     - +65.3, 0
     - +117.3, 0
     - +21.5, 0
     - none needed
   * - every endpoint, ``func``
     - +35.5, 0
     - +93.5, 0
     - -17.2, 448
     - none needed; 59 partition cells and 1 top cell on release 1.3's
   * - hold at FF, ``func`` and ``shift``
     - +9.7, 0
     - +9.7, 0
     - +6.6, 0
     - (SLVT does not help hold)
   * - hold at FF into the late group
     - +20.5, 0
     - +20.5, 0
     - +18.9, 0
     - (SLVT does not help hold)

The SLVT estimate reads the SS Liberty: each RVT or LVT cell's delay at the
middle of its first ``cell_rise`` table against its SLVT twin's (a median
ratio of 0.753 over 400 cells). For each failing endpoint the cells of its
worst path with the largest gain are swapped until the deficit is covered,
and the union over the endpoints is counted once for the four copies of the
partition (30,138 instances in this build, 30,480 in release 1.3's). It
ignores the higher input load and leakage of SLVT cells and the paths that
a swap speeds up elsewhere, so it is a lower bound of the share.

On this layout no class fails at either grade, so grade 2 needs no SLVT. The
deficit that the review expected (about 18 ps, G4) is real on release 1.3's
layout: its decision-register paths miss by 17.2 ps at grade 2, and its
add-compare-select loop by 12.1 ps. Built with grade 2's constraints, the
partition's repairs saw the shorter lane period: the class's worst path
gained 52.7 ps, from -17.2 to +35.5 ps, and the loop's 50.2 ps.

Worst paths and the fix each class would take
---------------------------------------------

The worst path of each class at grade 2, data side only (from the clock pin
of the launching register or the input port), with the data required time
and the slack. ``...`` marks lines left out.

Add-compare-select loop. The branch metric's restart register fans out
through an inverter to the adders of every state, a ripple of full adders
(``FAx1``) into the compare and the select::

        302.8 ^ u_lane3/g_engine[1].u_engine.bm_restart$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
        377.0 v u_lane3/g_engine[1].u_engine.bm_restart$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
        394.5 ^ u_lane3/_41824_/Y (INVx3_ASAP7_75t_L)
        ...
       1087.1 ^ u_lane3/_51588_/Y (AND3x1_ASAP7_75t_L)
       1145.0 ^ u_lane3/_51595_/Y (AO32x1_ASAP7_75t_R)
       1177.6 ^ u_lane3/_51596_/Y (AO221x1_ASAP7_75t_R)
       1177.6 ^ u_lane3/g_engine[1].u_engine.pm[27]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1215.8   data required time
         38.1   slack (MET)

Fix, were it needed: the ripple's RVT cells to LVT first (most of the
path's full adders and its ``MAJx2`` are RVT, with the select's
``AO32``/``AO221``), then SLVT on the adders of the carry chain.

Decision registers' late group, into it. The same adders feed the
difference registers, whose clock comes 98.3 ps late at SS through the
offset's four ``BUFx2`` stages::

        329.0 ^ u_lane2/g_engine[3].u_engine.bm_restart$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        399.7 v u_lane2/g_engine[3].u_engine.bm_restart$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        425.5 ^ u_lane2/_40675_/Y (INVx3_ASAP7_75t_L)
        ...
       1226.6 v u_lane2/_45886_/Y (AO21x1_ASAP7_75t_R)
       1272.6 v u_lane2/_45887_/Y (AO32x1_ASAP7_75t_R)
       1316.4 v u_lane2/_45890_/Y (OR3x1_ASAP7_75t_R)
       1316.4 v u_lane2/g_engine[3].u_engine.dec_difference[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1352.0   data required time
         35.5   slack (MET)

Fix, were it needed: the offset's room first (below), which costs no hold
cell, then the same swaps as the loop.

Decision registers' late group, out of it. A winner bit fans out to the
reliability update::

        402.1 ^ u_lane0/g_engine[6].u_engine.dec_winner[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        572.2 ^ u_lane0/g_engine[6].u_engine.dec_winner[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        699.5 ^ u_lane0/_38290_/Y (OR2x4_ASAP7_75t_R)
        ...
       1103.3 ^ u_lane0/_38537_/Y (AO32x1_ASAP7_75t_R)
       1103.4 ^ u_lane0/g_engine[6].u_engine.reliability[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1221.2   data required time
        117.8   slack (MET)

The register takes 170 ps to drive its 14 loads; a larger flop or a
buffer tree is the fix if more offset were ever taken from this side.

SRAM read through the bank select. The typical-only SRAM model's 240 ps of
clock to output, then the bank select of the read crossbar::

        256.1 ^ u_bank8.u_ram/rclk (fakeregfile_128x64)
        495.9 v u_bank8.u_ram/rdata_out[7] (fakeregfile_128x64)
        572.7 v _17958_/Y (AO332x1_ASAP7_75t_R)
        663.6 v _17961_/Y (OR3x4_ASAP7_75t_R)
        667.0 v u_rxbar2.llr[59]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
       1124.6   data required time
        457.7   slack (MET)

No fix: the class has half a period to spare, though it rests on the
SRAM's typical model with a 10% derate.

Write crossbar into the banks. A mask register drives the write masks of
its bank group through a chain of buffers::

        322.4 ^ u_wxbar2.mask_q[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        421.8 v u_wxbar2.mask_q[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        442.9 ^ _15316_/Y (INVx1_ASAP7_75t_R)
        ...
        710.8 ^ rebuffer6844/Y (BUFx8_ASAP7_75t_R)
        785.0 ^ rebuffer6845/Y (BUFx8_ASAP7_75t_R)
        787.7 ^ u_bank9.u_ram/wmask_in[63] (fakeregfile_128x64)
       1035.0   data required time
        247.3   slack (MET)

No fix needed. The banks' clock, scheduled early against the crossbar's
registers, is taken out of this class's time, which it has to spare.

FIFOs and the partition boundary. The worst path out of a partition ends at
a FIFO row's clock gate enable::

        323.6 ^ u_lane2/llr_frame_start$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        416.7 v u_lane2/llr_frame_start$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        436.9 ^ u_lane2/_31369_/Y (INVx1_ASAP7_75t_R)
        ...
        794.7 ^ rebuffer6161/Y (BUFx2_ASAP7_75t_R)
        843.9 ^ load_slew6738/Y (BUFx2_ASAP7_75t_R)
        846.1 ^ u_fifo2.g_row[3].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_R)
       1095.1   data required time
        249.0   slack (MET)

No fix needed. Flat, the worst path across the partition boundary has
+249.0 ps at SS and hold +28.9 ps into the partitions at FF at grade 2
(``make target-flat``).

Lane inputs. The budgets of the ports are in ns, the same at both grades, so
their slack falls by the period's 52 to 58 ps. The worst lane input runs
from its port buffer through three repeaters to the lane interface::

        787.6 ^ lane1_valid (in)
        821.5 ^ port_buffer_lane1_valid/Y (BUFx3_ASAP7_75t_R)
        872.1 ^ rebuffer6360/Y (BUFx2_ASAP7_75t_R)
        929.1 ^ load_slew6481/Y (BUFx2_ASAP7_75t_R)
        981.8 ^ rebuffer6361/Y (BUFx3_ASAP7_75t_R)
       1021.9 ^ remap6313/Y (AND2x2_ASAP7_75t_R)
       1021.9 ^ u_lane_if1.valid_in$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       1181.5   data required time
        159.6   slack (MET)

No fix needed at +159.6 ps; the port's own buffer adds 34 ps.

LLR outputs::

        323.6 ^ u_rxbar2.llr[61]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
        421.4 v u_rxbar2.llr[61]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
        460.0 ^ _14487_/Y (INVx1_ASAP7_75t_R)
        509.3 ^ rebuffer4859/Y (BUFx2_ASAP7_75t_R)
        561.9 ^ load_slew6772/Y (BUFx2_ASAP7_75t_R)
        562.3 ^ llr_data[249] (out)
        784.4   data required time
        222.0   slack (MET)

No fix needed.

Scan input of chain 20 in ``func``, with the data ports' 480 ps. The chain
now starts at a FIFO's read register, 237 ps of repeaters from its port on
the north edge::

        819.9 ^ scan_in[20] (in)
        856.6 ^ load_slew5092/Y (BUFx6f_ASAP7_75t_R)
        896.6 ^ load_slew5091/Y (BUFx6f_ASAP7_75t_R)
        936.5 ^ load_slew5094/Y (BUFx6f_ASAP7_75t_R)
        976.3 ^ load_slew5096/Y (BUFx6f_ASAP7_75t_R)
       1012.5 ^ load_slew5097/Y (BUFx6f_ASAP7_75t_R)
       1052.9 ^ load_slew5099/Y (BUFx6f_ASAP7_75t_R)
       1056.7 ^ u_fifo0.rd_data[58]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
       1122.0   data required time
         65.3   slack (MET)

The one class whose margin is thin at grade 2 (+65.3 ps). Fix: let the
chain's first flop be one near the port, as the north-edge ordering of
chains 20 and 21 intends; release 1.3's chain 20 began at
``u_fifo0.u_rd_pointer.binary[0]`` with +64.7 ps at grade 1.

Hold at FF. The worst hold path in both modes runs from a lane
interface's register to a scan output, without a hold cell::

        129.1 ^ u_lane_if3.symbols_in[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
        162.2 v u_lane_if3.symbols_in[34]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        180.2 v rebuffer5422/Y (BUFx3_ASAP7_75t_R)
        183.0 v scan_out[19] (out)
        173.3   data required time
          9.7   slack (MET)

Hold does not depend on the grade: the same layout gives the same hold
slack under both configurations. The least FF hold inside the decision
registers' late group is +20.5 ps, a scan hop between two of its flops.

The decision offset's room
--------------------------

The partition's late group gets 98.3 ps at SS and 47.6 ps at FF in the
partition alone (the flow's figures, the mean over the group), and +97.7 to
+103.7 ps at SS and +47.0 to +49.6 ps at FF at the top, flat (own offsets
check), against the plan's 60 to 100 ps and the specification's 120 ps. Up
to 120 ps there are 16.3 to 22.3 ps at SS, about 8 to 11 ps at FF by the same
ratio. A later group gains that much setup
into it (from +35.5 ps at grade 2) and loses it out of it (from +117.8 ps). Its cost is the hold of the paths into the group from outside
it at FF: of the 1,996 hold endpoints into the group within 60 ps, 492 start
outside the group, and the least of them has 40.8 ps (a scan hop from
``survivor[37]`` into ``dec_competitor[0]``; 43.3 ps at a D pin, from
``bm[93]``). None would fall below zero, so the whole room costs no hold
cell. The paths inside the group move with it. Past the plan's 100 ps the
partition's own target (``offset_slow_ps<=100``) would have to follow the
specification's 120 ps.

Clocks of this build
--------------------

The own checks ran on the routed layouts (``make target-NAME RUN=19``), the
offsets after the tops' sign-off runs, whose FF extraction they take for the
cross-check. All passed except the bank lead of lane 2's banks and one
macro's skew:

* Bank lead at FF after derates, at every bank clock pin, against 30 ps:
  lane 0's banks (``u_bank0`` to ``u_bank3``) 32.9 to 34.3 ps, lane 1's
  44.3 to 45.4 ps, lane 3's 41.1 to 42.0 ps, and lane 2's (``u_bank8`` to
  ``u_bank11``) **24.4 to 26.2 ps, all eight pins short**. The bank group
  leads by 87.5 ps at SS and 56.0 ps at FF on average; the cross-check of
  ``u_bank13.u_ram/wclk`` against the timer agrees within 1.4 ps.
* Each macro against its input registers at FF, beyond the scheduled 56.0
  ps, against 15 ps: 3.8 to 13.5 ps, and ``u_bank11`` **15.0 ps** (over by less
  than the printed digit, worst at ``u_wxbar2.bank_write_enable[3]``).
* Hold into the banks at FF: write paths +14.2 ps, read paths +129.9 ps.
* Insertion at SS: ``core_clk`` 339.3 ps (350 ps), the lane clocks 410.5 to
  440.0 ps (595 ps).
* Skew at SS outside the offsets: ``core_clk`` 15.6 ps (80 ps), lane clocks
  15.9 to 39.2 ps (100 ps).
* Decision registers late at the top: +97.7 to +103.7 ps at SS and +47.0
  to +49.6 ps at FF (at most 120 ps).
* Hold cells: 185 in the partition (0.42% of its logic area, under 8%) and
  67 at the top (0.18%, under 10% and the own 2%), against 540 and 402 in
  release 1.3.
* Static drop of both levels added up: VDD 1.461% at grade 1 and 1.546% at
  grade 2 (3%).
* Scan shift of every chain passed: chains 0 to 15 of 869 and 870 flops,
  16 to 19 of 792, chain 20 of 1,745 (inverted) and chain 21 of 362 (not
  inverted). The reset check found no unknown output after reset in the RTL
  or the netlists.

The bank clock feed and the near lanes' 6 ps margin were set in run 17's
trial builds on release 1.3's layout; on this build's routed top lane 2's
banks come out 3.8 to 5.6 ps short. The cause was not read in this run, and
no fix was tried. The miss is open for grade 2's closure as an own item
(``signoff/pending``), not a sign-off limit.

Workload power
--------------

``make power-breakdown power-breakdown-grade2 RUN=19`` broke the workload
power of the tops' two runs down (``doc/power.rst``, ``doc/power_grade2.rst``):

=================================  ===========  ===========
Part (mW)                          Grade 1      Grade 2
=================================  ===========  ===========
register files, Liberty power      66.6         70.1
register files, allowance          48.0         51.2
partitions, from their own runs    63.5         67.0
standard cells of the top          10.38        10.97
top's own power                    77.0         81.1
block total                        188.48       199.32
goal                               189.2        200.7
=================================  ===========  ===========

Grade 2 draws 5.8% more than grade 1 on the same layout, close to the
clock ratio of 5.9%; the partitions' share rises from 15.88 to 16.76 mW each.
Grade 1 keeps 0.72 mW under release 1.2's figure and grade 2 1.38 mW under
its bound.

What was not run
----------------

* No closure work: no SLVT, no offset change, no repair beyond the flow's,
  and no fix of lane 2's bank lead.
* The first two builds were signed off only in part (the first's partition
  runs and top ``[frozen]`` check, the second's partition runs and top runs
  up to the electrical check); their figures are not used, except that the
  second build's partition is the one judged here.
* No clean ``make signoff`` of one commit built and judged these layouts,
  and with ``--record`` each sign-off run compared nothing with an earlier
  record. A fresh clone of commit 36e78ac, built with ``make final-sdd_lane
  views-sdd_lane final-sdd_top THREADS=8`` (7.2 minutes), gave the same
  partition and top DEFs (273888110d60, 77726089cfdb); sign-off was not run
  on it.
* The lockstep comparison of ECO 2 left with its stage; the RTL's ECO 2 is
  checked by the bench, coverage and mutants, and by sign-off's equivalence
  of the new layouts.
