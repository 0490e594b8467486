==============
Target scripts
==============

Several targets of the specification lie outside what the sign-off command
measures: the partition's utilization, the SLVT share, clock insertion and
skew, the scheduled offsets, the hold-buffer area, the drop of both levels
added up, timing across the hierarchy, and the scan and reset behaviour of the
netlists. We measure each of them with a short script of our own, on the
layouts and netlists that ``make`` builds.

Every script prints one line for each item, with the figure and its limit,
and ends with ``N passed, N failed``. It exits non-zero on any miss, and also
when an input is missing or a tool gives nothing readable, so a check that
cannot run fails with the name of what it lacked. Lines that start with
``note`` carry figures that have no limit.

Running them
============

``make signoff-scripts`` runs all of them on the finished levels, and each has
a target of its own. ``make scripts-faults`` runs every script on a small bad
input of its own and fails unless the planted misses are caught (see `Bad
inputs`_).

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Levels
     - Reads
   * - ``target-utilization``
     - ``scripts/targets/utilization.py``
     - ``sdd_lane``
     - final DEF, cell LEFs
   * - ``target-slvt``
     - ``scripts/targets/slvt_share.py``
     - both
     - final DEF, cell LEFs
   * - ``target-hold``
     - ``scripts/targets/hold_buffers.py``
     - both
     - final DEF, cell LEFs
   * - ``target-insertion``
     - ``scripts/targets/clock_insertion.py``
     - ``sdd_top``, flat
     - final netlists and parasitics
   * - ``target-skew``
     - ``scripts/targets/clock_skew.py``
     - ``sdd_top``, flat
     - final netlists and parasitics
   * - ``target-offsets``
     - ``scripts/targets/clock_offsets.py``
     - ``sdd_top``, flat, with the table's slack at both speed grades
     - final netlists and parasitics, sign-off's FF extraction of the top for
       the cross-check, and writes ``doc/offsets.rst``
   * - ``target-ir``
     - ``scripts/targets/ir_drop.py``
     - ``sdd_top`` with ``sdd_lane``, at both speed grades
     - each level's sign-off ``report.json``
   * - ``target-flat``
     - ``scripts/targets/flat_timing.py``
     - ``sdd_top``, flat, at both speed grades
     - final netlists and parasitics, both modes
   * - ``target-scan``
     - ``tb/scan/scan_shift.py``
     - both
     - final netlists, the stitch step's chain report
   * - ``target-reset``
     - ``tb/reset/reset_x.py``
     - ``sdd_top``
     - RTL, and the final netlists

Where each level keeps these files is written once, in
``scripts/targets/levels.json``. The timing scripts read each level's
hand-off parasitics (``build/LEVEL/abstract/LEVEL.spef``, extracted by the
router from the final database), so the top's scripts need ``views-sdd_top``
as well as ``views-sdd_lane``. Logs and tables go to
``build/LEVEL/targets/SCRIPT``.

A script also runs by hand on any level, given the variables that the make
targets pass (``PNR_RUN``, ``SIMULATE``, ``SLOW_LIBS``, ``FAST_LIBS``,
``CELL_LEFS``, ``PLATFORM_DIR``). ``PNR_RUN`` and ``SIMULATE`` come from the
tool include in ``tools/``. The simulation scripts add a file list (``-f``),
the top (``--top``), an include folder (``-I``), defines and plusargs to
``SIMULATE``. The clock scripts run on ``sdd_lane`` alone
too, which gives an early look before the top is routed. Its insertion then
starts at the partition's clock pin, so it is only a lower bound of the
figure that counts.

Speed grades
------------

One layout of each level serves both speed grades, so ``levels.json`` also
describes ``sdd_lane_grade2`` and ``sdd_top_grade2``: the same layouts with
grade 2's constraints and sign-off reports. ``target-flat`` and
``target-ir``, the checks that depend on the clocks, run on ``sdd_top`` and
``sdd_top_grade2``; the others do not depend on the clock periods and run
once. ``target-offsets`` checks the offsets once and times the hand-off
table's setup slack under each grade's constraints
(``--grades sdd_top sdd_top_grade2``), and fails if a grade is missing,
describes other layouts or leaves a slack unread. ``make paths`` (``scripts/targets/path_classes.py``) reads the worst
paths of all four by class, each flat at SS for setup and FF for hold, and
estimates from the SS Liberty how much SLVT would close each class; it
passes only where no class has a failing endpoint.

The checks of the top after ECO 2 (release 1.4) stand in this file's
history: release 1.4 is rebuilt, checks included, on its commit 8e3d77a.

Limits
======

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Source
   * - Standard-cell utilization of the partition
     - 55.0 to 62.6%
     - *Specification*, Partition outline (58%), with the tolerance below
   * - Partition outline, height over width
     - 1 within 0.05
     - the project's targets (near-square), with the tolerance below
   * - SLVT instances among logic instances
     - at most 25%, each level
     - *Specification*, Sizes and sign-off levels
   * - Latest clock arrival at SS
     - ``core_clk`` 350 ps, lane clocks 595 ps
     - *Specification*, Clock trees
   * - Skew at SS outside the offset groups
     - ``core_clk`` 80 ps, lane clocks 100 ps
     - *Specification*, Clock trees
   * - Each group's offset at SS and FF
     - at most 120 ps, in its planned direction
     - *Specification*, Scheduled clock offsets
   * - Group share of the clock's sinks times its offset
     - under 15 ps at SS and FF
     - *Specification*, Scheduled clock offsets
   * - Each bank clock pin ahead of the core registers at FF, after derates
       below the common clock pin
     - at least 30 ps
     - *Specification*, Scheduled clock offsets
   * - The bank lead of one macro's worst hold path, own figure against the
       timer's report
     - within 3 ps
     - the method's own cross-check
   * - Each bank against its own input registers at FF
     - within 15 ps of the scheduled offset
     - *Specification*, Scheduled clock offsets
   * - Hold-buffer area
     - under 8% (partition), 10% (top)
     - *Specification*, Sizes and sign-off levels
   * - Hold-buffer area of the top
     - at most 2.0%
     - the project's own target, once the chains follow the clock leaves
   * - Static drop of the top plus the partition, each supply net
     - at most 3%
     - *Specification*, Layers and supply
   * - Flat setup and hold slack, per clock and across the partition pins
     - at least 0 ps
     - *Specification*, Across the partition boundary
   * - Scan chains
     - first bit out after exactly the chain's length, then every bit right
     - the project's targets (scan shift through every chain)
   * - Control outputs after reset
     - never unknown
     - the project's targets (four-state reset check)

Utilization tolerance
---------------------

The partition's outline is sized at 58% on the netlist with its scan flops.
The clock tree, the hold buffers and timing repair add cells after that. On
ASAP7 a layout that met timing grew by about 8% of cell area from the scan
netlist to routing, so the ceiling is 58% x 1.08 = 62.6%. A higher figure
means the repairs are working against timing, or the outline is too small for
the router. The floor of 55% is 5% of cell area below the target. Under it the
outline is larger than the logic needs, and the top pays for that four times.

The figure counts logic cells and well taps over the core, the same cells that
the floorplan check counts after placement. Fill and decap cells only take up
what is left, so they count as free space. The outline is near-square when its
height is within 5% of its width. At about 84 um a side that is 4 um, a third
of the 12 um that a channel between partitions may take.

How each figure is measured
===========================

Layout figures
--------------

The layout scripts read the final DEF with the cell LEFs, and at the top also
the register file's LEF and the partition's abstract. A master that no LEF
gives stops the check. Cells fall into four kinds by their LEF class: fill
(``CORE SPACER``, which takes in ASAP7's decap cells), taps (``CORE
WELLTAP``), blocks (``BLOCK``, the partitions and the register files) and
logic (everything else, clock buffers and tie cells included).

* The SLVT share is the count of logic instances whose master ends in ``_SL``
  over all logic instances of the level. Fill, decap and tap cells have no
  path to speed up and are left out, which makes the share larger rather than
  smaller. The partitions count at their own level.
* Hold buffers are the instances named ``hold`` and a number, the name that the
  router's hold repair gives every buffer or delay cell it adds. No other step
  uses that name: the offset delays are ``offset_delay_N`` and setup repair's
  buffers ``rebufferN``. Their area is taken against the area of
  all logic instances of the level but the spare cells, which are named
  ``spare_`` and counted apart in a note. A ``hold`` instance that is not a
  buffer or delay cell is printed as a note.

Clock figures
-------------

The clock scripts load the level in the router at the slow and the fast
corner, each corner with its own copy of the parasitics. At the top, each
partition's final netlist is read under its instance with its own parasitics,
so the lane clocks are timed flat from the top's ports to every register in
the partitions. Clocks are propagated, with the functional constraints and
their derates. The register files are timed by their typical view at both
corners.

For every register and register-file clock pin, the scripts take the early and
the late arrival of the clock's rising edge. Clock gates are no sinks.

* Insertion is the latest late arrival at SS over every sink of the clock,
  the offset groups included.
* Skew is the spread at SS of the arrival midway between early and late, over
  the clock's registers outside the offset groups. The register files' clock
  pins belong to the bank group and are left out.
* A group's offset is the mean midway arrival of its pins minus that of the
  clock's other registers. The groups are the ``rclk`` and ``wclk`` pins of all
  16 register files on ``core_clk`` (early), and in each partition the
  registers named ``*u_engine.dec_winner*``, ``*u_engine.dec_competitor*`` and
  ``*u_engine.dec_difference*`` on that lane's clock (late).
* The share is the group's pins over all sinks of the clock. Sign-off's mean
  arrival leaves macro pins out, so for the bank group the product is an upper
  bound of a shift that does not happen.
* The bank clocks' lead at FF after derates is measured as a hold check sees
  it. For a bank pin and a core register, it is the register's early arrival
  minus the pin's late arrival, plus the late minus the early arrival at the
  last pin that their two clock paths share. That last term is the credit
  that the timer's clock reconvergence pessimism removal gives every check
  between them, so the derates act only below the common pin. A pin's lead is
  the mean over the core registers, and each of the 32 pins is judged on its
  own. The mean over the pins is printed as a note. The script traces each sink's clock path back to the port through
  buffers, inverters and clock gates to find the common pin, and also prints
  the figure with derates on the whole path, which ignores the credit.
* For each register file, every register that feeds an input checked against
  one of its clock pins is compared with that pin. The gap between the two
  arrivals must lie within 15 ps of the bank group's offset, so that every
  input sees the hold margin that the offset was planned to give.

The setup slack gained by an offset is found by timing the group twice at SS.
Both runs pin the group's clock pins at a fixed latency. The first pins them
at their measured early and late arrival. The second pins them at those
arrivals moved back by the group's offset, so the group's mean lands on the
mean of the clock's other registers. The gain is the first run's worst setup
slack into or out of the group minus the second's. Pinned pins lose their
share of clock reconvergence credit in both runs, so the pinned slacks are
lower than the real ones (by about 20 ps on the partition) while the gain is
not affected. The table also gives the real worst setup slack at SS and the
real worst hold slack into or out of the group at FF.

``clock_offsets.py --table doc/offsets.rst`` writes these figures as the
hand-off table of offsets.

Here is the lead of ``u_bank13.u_ram/wclk`` (lane 3, west column) from the
run 11 layouts. Its clock leaves the trunk at ``core_clk_centre/Y`` and
passes ``bank_clock_3_west`` and the bank's write clock gate. Every core
register branches off below the same centre node, so the centre node's output
is the common pin for all of them.

.. list-table::
   :header-rows: 1

   * - Figure at FF
     - ps
   * - Mean early arrival of the 1,733 core registers
     - 181.9
   * - Late arrival at ``u_bank13.u_ram/wclk``
     - 162.3
   * - Lead with derates on the whole path
     - 19.5
   * - Late minus early arrival at ``core_clk_centre/Y`` (78.2 - 68.0)
     - 10.2
   * - Lead from the common pin
     - 29.8

The same method, applied to one pair, is checked against the timer. The script
reports the worst hold path into the inputs of ``u_bank13.u_ram/wclk`` at FF,
timed on sign-off's own extraction (``report_checks -path_delay min``, with the
clock paths expanded), and compares the launch clock arrival less the capture
clock arrival plus the pessimism credit with its own figure for that pair.
The two must agree within 3 ps. Sign-off's own timing report lists only the
30 worst hold paths, and none of them ends at a macro, so this path is
reported here.

Flat timing
-----------

Sign-off times the top with the partition's Liberty view, which leaves out the
paths inside the partitions and the clock tree behind the partition's pin.
``flat_timing.py`` times the same flat design as the clock scripts, in both
modes and at both corners, for setup and hold. For each clock it reports the
worst slack with its path, and the worst path through the partitions' input
pins and through their output pins.

Drop of both levels
-------------------

Each level's sign-off run gives the static drop on each supply net in its
``report.json`` (``build/LEVEL/signoff`` or ``build/signoff/LEVEL``, the newer
of the two). ``ir_drop.py`` adds the partition's drop to the top's, net by
net, since the partition's rails hang from the top's grid. A report of an
early run, one without a finished ``ir`` check, or one of another design fails
the check.

Scan shift
----------

``tb/scan/scan_shift_tb.sv`` drives the final netlist with ``scan_en`` at 1 and
one clock on every clock port, and shifts a random pattern into every chain at
once. Each chain's length comes from the stitch step's report
(``scan_chains.txt`` in the flow's reports). At the top, chains 0 to 15 pass
through the partitions, so their lengths are the partition's chains 0 to 3.
Every flop starts unknown, so the first known bit at ``scan_out`` must appear
after exactly the chain's length. From then on, 64 bits must match what went
in that many edges earlier, inverted once per flop, since ASAP7's scan flop
has QN only: an odd chain inverts. The cells run on the kit's RVT models, with
LVT and SLVT cells mapped onto them, and without timing.

Reset
-----

``tb/reset/reset_x_tb.sv`` runs the top in four states, once on the RTL and
once on the final netlists. Every reset is held for 20 ring cycles (200 ns),
well over the 40 ns that the interface requires, and then all are released
together. From then on every lane sends a frame start every 144 symbols with
a valid symbol on every cycle, and the ring reads the ID register every
eighth ring cycle. For 800 core cycles each control output is sampled on the
falling edge of its own clock: ``llr_valid``, ``llr_cw_start``,
``ring_out_valid``, and each partition's ``llr_valid`` and
``llr_frame_start``. None may be unknown. How often each was high is printed,
so a run in which nothing moved shows.

Bad inputs
==========

``tests/cases/targets/faults.json`` lists for each script the case it runs on,
the items that must fail and some that must pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Scripts
     - What is planted
   * - ``layout_bad``
     - utilization, SLVT share, hold buffers
     - a 6 x 3 um partition at 22% with 10 SLVT inverters among 17 logic
       cells and 3 ``hold`` buffers
   * - ``hold_top_bad``
     - hold buffers
     - a top of 40 inverters with one ``hold`` buffer (4.0%, between the own
       target of 2.0% and the limit of 10%) and two spare cells, which are
       not counted
   * - ``clock_bad``
     - insertion, skew, offsets, flat timing
     - a 30-buffer ``core_clk`` trunk ahead of most core registers, a
       register file clocked straight from the port, decision registers
       clocked early, and an 80-buffer path into the partition
   * - ``ir_over``
     - drop of both levels
     - sign-off reports with 2.71% at the top and 0.41% in the partition on
       ``VDD``
   * - ``scan_bad``
     - scan shift
     - a chain one flop shorter than its report says, and a chain cut in the
       middle, beside a sound one
   * - ``bank_lead_bad``
     - offsets
     - a register file whose clock branches off beside the core registers'
       leaf buffer, after a common trunk of 12 buffers, so that it lags them
   * - ``grades_bad``
     - offsets
     - a grade that no level describes, a grade timed on another layout's
       parasitics, and a grade whose constraints leave no path into or out
       of the groups, each of which must be refused
   * - ``reset_bad``
     - reset
     - a top whose ``llr_valid`` and one partition's ``llr_frame_start`` no
       reset clears

The top after ECO 1 (release 1.2)
=================================

Release 1.2's commit also ran these checks of the top on the top after ECO 1,
and a lockstep simulation that drove the released top's final netlist and the
ECO's with the same inputs and compared their outputs at every clock edge
while ``ERASE`` stayed 0 (run 14). Lane erasure is now part of the top's
sources, so neither is part of the build.

What the scripts leave out
==========================

* The simulations run without timing. They prove the chains' connection, length
  and polarity and the reset's reach, not shift timing, which sign-off's hold
  check in the shift mode covers.
* The scan bench leaves every input other than the clocks, ``scan_en`` and
  ``scan_in`` floating, since the scan flops take SI and the clock gates are
  held open while ``scan_en`` is 1.
* The reset bench releases all resets together. Each reset alone is tested by
  the main testbench.
* Hold buffers are known by their name only. A buffer that a hand ECO adds for
  hold under another name is not counted.
* The timing scripts read the hand-off parasitics, not sign-off's own
  extraction. On the partition the clock arrivals from the two differed by
  0.7 ps on average and 1.8 ps at most.
