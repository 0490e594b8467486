Clean sign-off of release 1.3
=============================

One ``make signoff THREADS=8 RUN=16`` on a fresh clone of commit ec1fa76,
with an empty build folder, built both levels to GDS and views, signed off
each level, wrote the top's power breakdown and ran the own checks, in 58
minutes. It exited with an error, because the own offset check failed. The
partition came out with release 1.1's DEF (SHA-256 ea518662df38), and the
top with the DEF of the trial build recorded in run 15 (b0d817b432bc).

.. image:: ../doc/images/sdd_top.png
   :width: 240px
   :alt: Routed top of release 1.3

Verdicts
--------

::

    SIGNOFF PASS sdd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdd_top: 31 passed; not applicable: antenna, rebuilt, faults

Of the own checks' items, 192 passed and the eight of lane 0's bank clock
pins failed::

    FAIL  sdd_top u_bank0.u_ram/rclk early at FF after derates: 24.6 ps (at least 30 ps), derated below the last common pin
    ...
    FAIL  sdd_top u_bank3.u_ram/wclk early at FF after derates: 26.0 ps (at least 30 ps), derated below the last common pin
    pass  sdd_top hold-buffer area against the own target: 0.74% (at most 2%)
    note  sdd_top: 320 spare cells, 34.4 um2, 1.05% of the logic cells, not counted in them

So both levels are signed off by sign-off, and the release is not, because
of lane 0's bank lead. It stands in ``signoff/pending`` beside the missed
power aim, and release 1.2 remains the signed-off release.

Worst paths
-----------

The worst setup path at SS runs in ``func`` from ``scan_in[20]``, with its
480 ps input budget, to the head of chain 20. The chain now starts at its
latest clock leaf, in lane 0's stripe, about 300 um south of the port, and
the scan input crosses the die through six buffers::

    0.8293 ^ scan_in[20] (in)
    0.8755 ^ max_length6400/Y (BUFx2_ASAP7_75t_R)
    ...
    1.1321 ^ u_fifo0.u_rd_pointer.binary[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    1.1760   data required time
    0.0438   slack (MET)

The worst hold path at FF is a scan hop between two FIFO rows of lane 1,
which needs no hold cell::

    0.1354 ^ u_fifo1.g_row[4].entry[34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.1747 v u_fifo1.g_row[6].entry[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.1604 ^ u_fifo1.g_row[6].entry[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0159   slack (MET)

The chains were ordered on the tree's estimate before routing, and here the
routed wires clock row 6 25 ps after row 4, the wrong way round, which the
hop still carries.

Before and after
----------------

================================  ==================  ==================
Figure                            release 1.2 (14)    release 1.3 (16)
================================  ==================  ==================
placed instances of the top       22,026              19,272
standard-cell area, with spares   3,541.6 um2         3,304.8 um2
hold cells, share                 2,780, 5.58%        382, 0.74%
spare cells                       none                320, 34.4 um2
setup slack, SS, func             +215.3 ps           +43.8 ps
hold slack, FF                    +15.1 ps            +15.9 ps
core_clk insertion and skew, SS   340.7, 10.4 ps      343.0, 22.3 ps
least bank lead at FF             29.6 ps (lane 3)    24.6 ps (lane 0)
workload power, top's own         189.2, 77.9 mW      188.5, 77.2 mW
static drop of both levels, VDD   1.459%              1.458%
chains 16 to 21                   792, 1,745, 361     792, 1,745, 361
mutants caught, all / control     see run 10          93.3% / 80%
================================  ==================  ==================

Not run or weak
---------------

* The rule deck ran on 114 of the top's 570 windows, as sign-off draws
  them.
* The power figures rest on 3 mW for each bank beside its Liberty power,
  and the partitions count with their own runs' 15.84 mW each.
* The setup slack at SS is smaller than release 1.2's, on the scan input of
  chain 20 above, and on paths that the power recovery slowed.

Afterwards
----------

The build was made again in a fresh clone of ec1fa76 on a new machine, with
the same commands, and came out with the same DEFs (b0d817b432bc and
ea518662df38) and the same figures. ``signoff run --release`` on that build
gave SIGNOFF PASS at both levels. Lane 0's bank lead is mended in run 17
(``17-release-1.3-bank-feed.rst``), which is the build of release 1.3.
