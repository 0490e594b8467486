Lane 0's bank clock feed, and the clean sign-off of release 1.3
===============================================================

Run 16 built release 1.3 clean and gave SIGNOFF PASS at both levels, but
the own offset check found lane 0's four banks leading the core clock's
registers by only 24.6 to 26.2 ps at FF after derates, against 30 ps. This
run finds the cause in that build's clock paths, decides the fix in four
trial builds of the top, and builds the release again clean from commit
2b4d44b. The partition is not built again.

Cause
-----

The hold path into ``u_bank0.u_ram`` at FF, timed on the flow's extraction
of run 16 with every partition flat (``report_checks -format
full_clock_expanded``), shows where lane 0's bank clock spends its time. The
capture clock, derated late::

    47.8 ^ core_clk_spine/Y (BUFx16f_ASAP7_75t_L)          net of 7 loads, 49.5 fF
   114.1 ^ bank_clock_0_west/A (BUFx12f_ASAP7_75t_L)       66.3 ps of wire, slew 199 ps
   140.2 ^ bank_clock_0_west/Y
   165.3 ^ u_bank0.u_write_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
   167.7 ^ u_bank0.u_ram/wclk

The spine repeater's net runs on M7 from the spine repeater (y = 291 um)
past the centre node (y = 185 um) to lane 0's bank buffers (y = 62 um). Its
230 um branch to lane 0 took 66.3 ps at FF and 65.2 ps at SS: a wire is as
slow at FF as at SS. The same net also loads the centre node's input, so
the registers' side carried that wire too (61.1 ps from the spine repeater
to the centre node's output at FF). The placement estimate, which the
offset scripts steer by, sees little of either.

Trial builds
------------

Each trial is ``make final-sdd_top`` from placement on four or six threads,
with the own checks of offsets, insertion, skew and hold buffers; the
offset check took the flow's own extraction for its cross-check.

=====  ================================================  ======  =====  =====  =====  =========  ==========
Trial  Change from run 16                                lane 0  1      2      3      insertion  macro skew
=====  ================================================  ======  =====  =====  =====  =========  ==========
16     (run 16)                                          24.6    39.5   36.1   42.8   343.0      12.7
A      lane 0 fed from the spine repeater's input,       23.4    46.9   29.0   46.3   321.0      15.2
       with a repeater half way
B      as A, the centre node delayed within the          23.4    46.9   29.0   46.3   321.0      15.2
       estimated insertion aim (no stage fitted)
C      as A, one BUFx4 stage ahead of the centre node    39.3    38.1   31.0   39.7   351.4      15.7
D      as C with a BUFx4f stage, and near lanes kept     31.1    41.9   30.6   39.0   337.9      13.0
       6 ps above the far lanes' estimated lead
=====  ================================================  ======  =====  =====  =====  =========  ==========

Leads are the least over each lane's eight pins, in ps at FF after derates
below the last common clock pin; insertion is core_clk's at SS against
350 ps, and macro skew the worst of the sixteen macros against their own
input registers at FF beyond the scheduled offset, against 15 ps.

In trial A the feed brought lane 0's bank clock pins 19.5 ps earlier at FF,
but taking its branch off the spine net made the centre node's output about
17 ps earlier, so every register came earlier too, and the lead fell by
1.2 ps. The routed insertion fell by 22 ps, which the placement estimate did not see, so trial
B's delay of the centre node, bounded by the estimate's aim, fitted no
stage. Trial C spent the recovered insertion on a fixed stage ahead of the
centre node, which moves every register later by the same amount; lane 0
gained 16 ps, but insertion passed 350 ps by 1.4 ps, and lane 2, trimmed to
lane 0's estimate, came out 8 ps below lane 0 once routed, which put
``u_bank9`` 15.7 ps off the scheduled offset against its input registers.
Trial D took a faster stage and kept the near lanes 6 ps above the far
lanes' estimate, and passed every offset item, insertion, skew and the
hold-buffer target (402 cells, 0.77%). On trial D, ``signoff run --only
slack,electrical,clocks,frozen,record,goals,power`` passed the first four;
power and goals could not run, since the trial's folder held no sign-off
report of the partition, and record failed on the setup slack at SS, which
rose from +43.8 to +64.7 ps, more than 2% of the period above the recorded
figure. ``signoff run --only slack --record`` on trial D then renewed the
slack figures (commit 2b4d44b) before the clean run.

Clean sign-off
--------------

One ``make signoff THREADS=8 RUN=17`` on a fresh clone of commit 2b4d44b,
with an empty build folder, built both levels to GDS and views, signed off
each level, wrote the top's power breakdown and ran the own checks, in 51
minutes, and exited without error. The partition came out with release
1.1's DEF (SHA-256 ea518662df38), and the top with trial D's DEF
(3ac908bb1183)::

    SIGNOFF PASS sdd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdd_top: 31 passed; not applicable: antenna, rebuilt, faults

Every item of the own checks passed, among them::

    pass  sdd_top u_bank8.u_ram/rclk early at FF after derates: 30.6 ps (at least 30 ps), derated below the last common pin
    pass  sdd_top u_bank0.u_ram/rclk early at FF after derates: 31.1 ps (at least 30 ps), derated below the last common pin
    pass  sdd_top u_bank9.u_ram skew to its input registers at FF: 13.0 ps (at most 15 ps), beyond the scheduled 55.4 ps
    pass  sdd_top core_clk insertion at SS: 337.9 ps (at most 350 ps), latest at u_wxbar0.word[52]$_DFF_P_/CLK of 1791 sinks
    pass  sdd_top hold-buffer area against the own target: 0.77% (at most 2%)

``signoff run signoff/sdd_lane.toml --release`` and ``signoff run
signoff/sdd_top.toml --release`` on the same build gave::

    SIGNOFF PASS sdd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdd_top: 31 passed; not applicable: antenna, rebuilt, faults

The same two commands on run 16's build, in a clone of
ec1fa76 built again on this machine with the same DEFs, had given SIGNOFF
PASS at both levels too.

.. image:: ../doc/images/sdd_top.png
   :width: 240px
   :alt: Routed top of release 1.3

Worst paths
-----------

The worst setup path at SS is still the scan input of chain 20 in ``func``,
with its 480 ps input budget, to the chain's head in lane 0's stripe. It
gained 20.9 ps on run 16: the input came 9.8 ps earlier, since the
register clock pin from which the budget counts is clocked that much
earlier; the repair
buffered the input's long wire 14.9 ps faster; and the required time came
3.8 ps earlier::

    0.8074 ^ input external delay
    0.8195 ^ scan_in[20] (in)
    ...
    1.1074 ^ u_fifo0.u_rd_pointer.binary[0]$_SDFF_PP0_/SI (SDFHx1_ASAP7_75t_R)
    1.1722   data required time
    0.0647   slack (MET)

The worst hold path at FF is again a scan hop between two FIFO rows of
lane 1, which needs no hold cell::

    0.1746 v u_fifo1.g_row[0].entry[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    0.1749 v u_fifo1.g_row[7].entry[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    0.1603 ^ u_fifo1.g_row[7].entry[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.0160   slack (MET)

Against run 16
--------------

================================  ==================  ==================
Figure                            run 16              run 17
================================  ==================  ==================
least bank lead at FF             24.6 ps (lane 0)    30.6 ps (lane 2)
lane 0's least bank lead at FF    24.6 ps             31.1 ps
worst macro against its inputs    12.7 ps             13.0 ps
core_clk insertion, skew at SS    343.0, 22.3 ps      337.9, 22.9 ps
setup slack, SS; hold slack, FF   +43.8, +15.9 ps     +64.7, +16.0 ps
flat hold at FF                   +6.9 ps             +6.6 ps
hold cells, share                 382, 0.74%          402, 0.77%
standard-cell area, with spares   3,304.8 um2         3,308.3 um2
placed instances of the top       19,272              19,316
workload power, top's own         188.5, 77.2 mW      188.6, 77.2 mW
================================  ==================  ==================

Not run or weak
---------------

* The bank lead has little margin: 0.6 ps on lane 2's banks and 1.1 ps on
  lane 0's. The centre node's stage and the near lanes' margin come from
  these trial builds, since the placement estimate misjudges the long clock
  wires; a change to the trunk or the floorplan needs the trials again.
* The flow's clock report (``make check-clocks-sdd_top``), which takes each
  bank against its own input registers with the derates on the whole path,
  finds lane 2's banks 26.6 to 27.6 ps ahead at FF and 63.6 to 65.4 ps at
  SS, and lane 0's up to 103.5 ps at SS, outside its planning bands of
  30 ps, 80 ps and 100 ps (run 16: 32.7 ps, 66.5 ps and 99.6 ps). That
  report is not part of ``make signoff``; the own offset check, which
  measures the specification's offsets against all of the clock's
  registers from the common clock pin, passes, and sign-off's hold into
  every macro is met.
* ``doc/power.rst`` has no column for release 1.2 any more, because run
  14's build is not at hand on this machine; the README keeps release 1.2's
  figures.
* The rule deck ran on 114 of the top's 570 windows, as sign-off draws
  them.
