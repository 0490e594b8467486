Top implemented again for release 1.3
=====================================

Release 1.3 builds the top again from its sources, which now hold lane
erasure, and aims to recover what the first implementation spent on hold
cells and power, to add spare cells, and to give every bank clock pin the
planned lead at FF. The partition is not built again. These are the trial
builds of the top (``make final-sdd_top views-sdd_top``, eight threads, a
few minutes each) that decided the scripts, with the own checks of
insertion, skew, hold buffers and offsets run on each. The offset check
used the flow's own extraction for its cross-check here. Sign-off ran on
the first trial for timing, clocks, electrical rules, power and the frozen
items, on trial 12 for its power alone, and then whole on trial 12 with
``--record``, which passed every check but ``levels``: that check read the
partition's report from before the top's RTL changed, and the clean run 16
made it again.

Hold cells
----------

Release 1.2 carried 2,780 hold cells, 5.65% of the top's cell area. Tracing
each cell to the registers around it gave 1,844 on scan hops between FIFO
storage flops, about 340 on partition outputs into FIFO entries, and the
rest on lane interface, ring and crossbar hops.

*Scan hops.* The chains were stitched by place after global placement,
before the trees existed, and every FIFO row has a clock gate of its own.
``scan_order.tcl`` now orders each chain again after the trees, leaf by leaf
from the latest clock arrival at FF to the earliest. In the first trial the
hold cells on FIFO hops fell from 1,844 to 43, and all hold cells to 753
(1.66%). That trial ended chain 20 at a FIFO read register in lane 0, 300 um
from its port on the north edge, and the path to ``scan_out[20]`` left only
+18.8 ps of setup in ``func``. The leaf nearest to the port now goes last,
which gave +80.7 ps.

*Partition outputs.* In the routed trials the partition's output registers
launch well ahead of the FIFO rows' capture at FF, so these paths kept 50 to
75 ps of hold slack with their hold cells in. The cells came from the
repairs at global route, whose estimate clocked the rows later than the
routed wires do. For lane 2, row 7 (``u_fifo2.g_row[7].entry[36]``)::

    global route estimate:  capture clock 208.1 ps, data 211.7 ps, slack -3.9 ps
    routed, extracted:      capture clock about 150 ps, slack +57 ps without the hold cell

The repairs at global route therefore leave hold alone, and the ECO stage
repairs it on the extracted routed design. This took the hold cells from 554
to 460 in one step, and 382 in the trial kept (0.73%). Sizing the row gates
up to ICGx4, which made the rows' subtrees shallower, took them from 754 to
600 one trial earlier.

Bank lead
---------

The lead of each bank clock pin over its input registers at FF, after
derates below the last common clock pin, is now judged pin by pin against
30 ps. The outer lanes' bank buffers hang on the centre node over the
longest wires, and their registers' taps cannot be delayed further within
the insertion limit, so their banks lead least. Every attempt moved lane 3
well past 30 ps. Lane 0, farthest from every trunk node, stayed marginal or
short:

======  ==============================================  ======  =====  =====  =====  =========
Trial   Bank clocks of the short lanes                  lane 0  1      2      3      insertion
======  ==============================================  ======  =====  =====  =====  =========
2       lanes 0 and 3 from the spine, LVT stages, pads   30.6    42.0   36.7   40.9   357.4
3       all from the spine, stages beside the buffers    28.3    26.3   28.9   49.3   338.7
4       stages spread along the wire                     20.0    37.7   36.0   42.5   320.3
5       a repeater every 60 um                           3.8     28.0   33.8   40.0   n/a
6       lane 0 kept on the centre node                   21.4    38.7   42.9   48.8   336.1
7       far lanes trimmed by RVT pads only               30.9    41.9   37.3   52.6   357.5
10      as 7, tap aim 335 ps                             29.7    28.2   32.1   47.6   349.8
12      near lanes trimmed to the far lanes' FF lead     24.6    39.5   36.1   42.8   343.0
13      as 12, the spine net at double width             25.0    39.3   35.7   65.6   343.6
======  ==============================================  ======  =====  =====  =====  =========

Leads are the least over each lane's eight pins, in ps at FF after derates,
and insertion is core_clk's at SS against 350 ps. Trials 2 and 7 passed
every pin but missed the insertion limit, trial 7 also the 15 ps skew of
u_bank12 to u_bank14 against their registers, and trial 10 reached that
skew (15.0 ps at u_bank13). In trial 13 the wider spine net sped up lane
3's bank clocks, 20 um from the spine repeater, far more than lane 0's, so
lane 3's banks led their registers by up to 29.1 ps more than the group. The cause is lane 0's long bank clock wire: a wire is as slow at FF
as at SS, while the cells of the registers' trunk speed up, so a lead of
100 to 110 ps at SS leaves about 25 to 30 ps at FF after derates. Trial 12's
scripts were kept, because they meet every target of the specification, and
lane 0's lead stands as an own pending item with its best figure.

Faults met on the way
---------------------

* The power recovery at global route took out the input buffers of
  ``lane1_valid`` and ``lane1_frame_start`` as unneeded, and sign-off's
  electrical check failed on the first trial (``port_buffers``). The port
  buffers are now held while it runs.
* The spare flops first had their clocks tied low, and the placed design's
  own check stopped on 20 unclocked registers. They now take their region's
  clock.
* Sign-off's frozen check reads no start without a cell, and a start without
  rows gave the core as the die. The start DEF therefore holds the released
  die, rows, pins and the 20 hard blocks.
* A tap stage that measured 30 ps where 25 ps was expected took core_clk's
  insertion to 357.4 ps in trial 2. A stage is now measured once it is in
  and taken out again if it passes the aim.

Power
-----

Sign-off's power of the first trial was 189.24 mW against 189.24 mW for
release 1.2: the 2,000 fewer hold cells and the power recovery at global
route saved about as much as the ECO's logic and the spare cells cost.
``scripts/power_breakdown.py`` split release 1.2's figure (``doc/power.rst``
holds the release's own): the register files' Liberty power is 66.6 mW of
the top's own 77.9 mW, and the standard cells 11.3 mW. The largest
standard-cell shares were the FIFOs (2.28 mW), the bank input registers
(2.05 mW), the core clock's network (1.90 mW) and the lane interfaces
(1.69 mW), of which 448 configuration flip-flops took the lane clock in
every cycle as enable flops. Those now sit behind clock gates of their own.
