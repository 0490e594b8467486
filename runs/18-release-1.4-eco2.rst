ECO 2 on spare cells, and the clean sign-off of release 1.4
===========================================================

ECO 2 adds the ring's address error flag and the metal revision to release
1.3's top as a change of the metal layers alone (*Balakar-SDD interface*,
Register ring). This run decides how the logic is mapped onto the spare
cells and how its nets are routed without touching any other wire, in trial
stages on release 1.3's routed database, and then builds release 1.4 clean
from commit 8e3d77a: release 1.3's levels unchanged, and the ECO stage on
top of them.

The logic on the spares
-----------------------

No tool computes the change, so it was written out by hand from the patched
ring node. A random simulation of release 1.3's netlist, with the ring word
register's bits biased towards executed requests at low addresses
(``flow/sdd_top_eco2/find_taps.py``), found the
nets that already carry the terms the new logic needs: ``execute``, the
decodes of address 0x01, of 0x00 and 0x08 and of 0x09 (each with
``execute``), the write access, the complement of the ``STATUS`` read, the
range 0x00 to 0x0F and its complement for 0x10 to 0x1F, address bit 3, data
bit 2's complement and the synchronized ring reset. Of the copies of each,
the stage takes one routed on M1 to M4 only and near the ring's spare
groups. With them the flag needs ten gates and a flop:

.. code-block:: text

    unmapped request  = execute & !(0x10..0x1F) & (!(0x00..0x0F) | bit 3)
                        & !(execute & (0x00 | 0x08)) & !(execute & 0x09)
    next flag         = ring_reset_n & !(write_access & 0x01 & data bit 2)
                        & (flag | unmapped request)
    response bit 9    = old bit 9 | (STATUS read & flag)
    response bit 12   = old bit 12 | STATUS read

The response bits' registers sit on the south edge, 120 um from the ring's
groups, so their gates come from the group of lane 0's write crossbar, the
nearest by wire, and two spare buffers of the east group drive the
``STATUS`` read and the flag down to it. The stage checks every tapped net
against the cell pin that drives it in release 1.3 and stops if one
differs.

================================  ==========================================
Group                             Spares taken
================================  ==========================================
``spare_ring_east``               flop, 2 INVx2, 3 NAND2x1, 2 NOR2x1,
                                  AOI21x1, OAI21x1, 2 BUFx2 (12)
``spare_ring_west``               NAND2x1 (1)
``spare_write_xbar0``             2 INVx2, NAND2x1, OAI21x1 (4)
================================  ==========================================

Routing on M1 to M4
-------------------

The stage routes the 35 nets whose pins change (18 of release 1.3's, the
three tie nets among them, and 17 new ones) in a copy of the DEF in which
every other net is a special net, its segments and patches written as
rectangles and its vias kept, so the router can neither move nor rip them
up. The first trial let the router use M1 and ended after eight rounds with
816 violations, 689 of them shorts on M1 with cell pins, rails and fill.
With M2 as the bottom layer, as the flow's own routing has it, the nets
routed clean in 15 s::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length on LAYER M2 = 121 um.
    Total wire length on LAYER M3 = 561 um.
    Total wire length on LAYER M4 = 36 um.

Every net stayed below M5, so no further layer was opened. The routed nets
are spliced into release 1.3's DEF, whose other wires are untouched.

The equivalence proof
---------------------

Under its spare name the flag's flop left the equivalence tool without an
answer after nine minutes (exit 2, 4,245 points not paired), while release
1.3's netlist against its own RTL was proved in one. Named as the patched
RTL's synthesis names the register, ``u_ring.address_error$_DFF_P_``, the
ECO's netlist was proved equal to the patched RTL in about a minute. The
rename touches no net, and sign-off counts it as one cell added and one
removed, with its base layers unchanged.

Bad inputs
----------

Each check of the stage was seen to stop it on a planted case: a tapped net
named with the wrong driver (``FLW-0822 net5061 (execute) is not driven by
rebuffer5062/Y in the released top``), a released DEF with the spare flop
54 nm away (``FLW-0833 1 of 89193 cells moved``), a released chain report
with chain 21 at 360 flops (``FLW-0837 chain 21 has 362 flops against 360
in release 1.3``), and the unrouted DEF given to the splice (``the router
left _00051_ without wires``).

Clean sign-off
--------------

One ``make signoff THREADS=8 RUN=18`` on a fresh clone of commit 8e3d77a,
with an empty build folder, built both levels to GDS and views, ran the ECO
stage on the top and wrote its views, signed off the three, proved the ECO's
netlist against the patched RTL, wrote the top's power breakdown, ran the own
checks on both tops and the lockstep run, in 125 minutes, and exited without
error. The partition came out with release 1.1's DEF (SHA-256 ea518662df38),
the top with release 1.3's (3ac908bb1183), and the top after ECO 2 with
360965b2b005, the DEF of the trial stage::

    [INFO FLW-0827] 17 spare cells used, 35 nets to route
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0834] 89193 cells where release 1.3 placed them
    [INFO FLW-0838] chain 21 on ring_clk: 362 flops
    SIGNOFF PASS sdd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdd_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sdd_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    prove: sdd_top equal to its RTL

Every item of the own checks passed on both tops, among them::

    pass  sdd_top_eco2 chain 21: 362 flops, first bit out after 362 edges, 0 of 64 bits wrong (not inverted)
    pass  sdd_top_eco2 u_bank8.u_ram/rclk early at FF after derates: 30.7 ps (at least 30 ps), derated below the last common pin
    pass  sdd_top_eco2 core_clk insertion at SS: 337.9 ps (at most 350 ps), latest at u_wxbar0.word[52]$_DFF_P_/CLK of 1791 sinks
    pass  sdd_top_eco2 hold-buffer area against the own target: 0.77% (at most 2%)
    pass  sdd_top_eco2 VDD drop of both levels: 1.458% (at most 3%), top 1.241% and sdd_lane 0.217%

The lockstep run matched release 1.3's top in all twelve runs, for
example::

    pass  +test=config: matched over 18776 core cycles, 43 STATUS responses (39 with changed bits), 14 s
    12 passed, 0 failed

``signoff run --release`` on each level's configuration, on the same build,
gave::

    SIGNOFF PASS sdd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdd_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS sdd_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults

At the release the ECO's mutants count the main testbench alone: 29 of 30
(96.7%) and 20 of 20 control mutants caught.

A first ``--release`` run of the ECO's configuration, started before the
build had written the patched copy of the sources, stopped on the missing
design file; it was run again once they existed.

.. image:: ../doc/images/sdd_top_eco2.png
   :width: 300px
   :alt: ECO 2's cells and the wires of its 35 nets around the ring node

The picture shows the ECO's 35 nets and the cells on them, between the ring
node's groups (top) and the response registers on the south edge (bottom),
across the west bank column.

Frozen figures
--------------

Sign-off's ``[frozen]`` check against release 1.3's routed DEF, with keep =
base_layers, ports, pins, pin_order and outline, and V4 to V9 and M5 to M9::

    base_layers 0 changes, ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    layer/V4 ... layer/V9 0 changes, layer/M5 ... layer/M9 0 changes
    cells_added 1, cells_removed 1, cells_resized 0, cells_moved 0, nets_rerouted 35

Worst paths
-----------

Sign-off's worst setup and hold paths are release 1.3's, away from the ring
node. The ECO's own worst paths, timed by the stage on its extraction, are
far from their limits, since the ring clock's period is 10 ns. Setup, from
the ring word register to response bit 12 on the south edge::

    Startpoint: u_ring.in_data[25]$_DFF_P_
    Endpoint: u_ring.ring_out_data[12]$_DFF_P_
         8496.1   slack (MET)

Hold, on the new scan hop out of the flag's flop at FF::

     96.8 ^ u_ring.address_error$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    140.2 v u_ring.address_error$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    140.3 v u_ring.level[5]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    110.8   data required time
     29.5   slack (MET)

Against release 1.3
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 18)
     - Release 1.4, after ECO 2 (run 18)
   * - Spare cells used, by group
     - none
     - 17: 12 of the ring's east group (the flop, 2 ``INVx2``, 3
       ``NAND2x1``, 2 ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, 2 ``BUFx2``), 1
       of its west group (``NAND2x1``), 4 of lane 0's write crossbar group (2
       ``INVx2``, ``NAND2x1``, ``OAI21x1``)
   * - Spare cells left, tie cells aside
     - 300 in 20 groups
     - 283
   * - Cells added, removed, resized, moved
     - n/a
     - none; the spare flop takes its register's name, which sign-off
       counts as one added and one removed
   * - Nets routed again
     - n/a
     - 35 (18 of release 1.3, 17 new), on M2 to M4
   * - Masks changed
     - n/a
     - M2, M3, M4, V1, V2, V3
   * - Setup slack at SS, func and shift
     - +64.7 ps, +245.4 ps
     - +64.7 ps, +245.4 ps
   * - Hold slack at FF, func and shift
     - +16.0 ps, +16.0 ps
     - +16.0 ps, +16.0 ps
   * - Workload power at TT
     - 188.57 mW
     - 188.57 mW (limit 189.2 mW)
   * - Scan chain 21
     - 361 flops, output inverted
     - 362 flops, not inverted
   * - Mutants on the ring node and the top module (all / control)
     - n/a
     - 29 of 30 (96.7%), 20 of 20

Not run or weak
---------------

* The new logic was written by hand and its tapped nets found by
  simulation. The equivalence proof and sign-off's equivalence check cover
  it; the testbench checks it through the ports.
* The testbench samples 12 of the 230 unmapped addresses one by one (all of
  0x0A to 0x0F and each high address bit alone). A decode fault at another
  address could pass it; the equivalence proof covers the decode.
* One mutant of the default draw survives: bit 15 of the ring word inverted
  at the erase register's input, which that register never reads, so no
  output can change. It rests on that reading, not on a proof.
* Sign-off cannot keep the top module, so 5 of the ECO's 50 mutants fell on
  ``sdd_top`` and 45 on the ring node.
* The lockstep run compares functional outputs only, without delays, with
  the partitions from their RTL. An idle word that looks like a ``STATUS``
  response also has its five masked bits ignored.
* The flow's clock report and the other weaknesses of release 1.3 carry
  over unchanged, since no clock or cell moved.
