=========================
Balakar-SDD design review
=========================

The plan was reviewed before any design work against the block's requirements.
The reviewers worked concrete cases through it, recomputed its budgets and
reported only faults they could show with a failing case. Every fault below but
one has its fix in *Balakar-SDD specification*, and that one has a reason. The
last column names what covers each fault: a testbench run as the top's design
description lists it (``+test=NAME``, with ``+reset=NAME`` or ``+part=NAME``
where a test has several), a unit test of the reference model
(``model/test_model.py``) or its map check (``model/check_map.py``), a
sign-off check or a target check (``make target-NAME``), with the record in
``runs/`` where a figure has been measured. Every testbench run named here
passes on the RTL.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - O1
     - serious
     - With one competitor per state, the runner-up is usually the adjacent
       level, which differs in one Gray bit only. With alpha = 0 and
       y = -1.5 the MSB kept reliability 7 where max-log gives 2.0.
     - A competitor and a metric difference for each bit, and each bit's
       reliability updated against its own competitor.
     - model test ``test_o1_max_log``, and the ``o1`` vector set checked
       bit-exact in ``+test=review``
   * - O2
     - serious
     - With all 16 overlap symbols before the block, positions 120 to 127 saw
       1 to 7 later symbols instead of W, which is 6% of all LLRs at W = 8.
     - 4 overlap symbols before the block and 12 after. Every position leaves
       through the oldest column and the flush is gone.
     - the ``o2`` vector set (errors at positions 0 to 3 and 120 to 127) in
       ``+test=review``, model test ``test_all_positions_every_window`` (W = 6
       to 12), and the engine testbench (``tb/unit/sdd_engine_tb.sv``) on the
       model's engine set
   * - O3
     - moderate
     - Positions *p* and *p+1* of one block fell into one codeword half the
       time, so a two-symbol error event hit one codeword twice.
     - A codeword is output words *w* and *w+16*.
     - map check (no codeword holds two neighbouring positions, and
       ``--self-test`` on broken maps), and the word-by-word bus comparison in
       every run
   * - L1
     - serious
     - A toggle handshake reset on one side depends on the parity of earlier
       transfers. After two writes, a lane reset left the lane on the default
       levels.
     - Four-phase request and acknowledge on levels. A lane requests a reload
       after its own reset, a ring reset sends the defaults once, and a commit
       moves the whole set.
     - ``+test=config``: each reset alone after an odd and an even number of
       commits, then frames checked against the ring's committed set
   * - L2
     - serious
     - A lane lagging by 112 to 176 cycles joined the other lanes' next frame
       within a 32-cycle window, and mixed frames were output as good.
     - Joining window of 56 core cycles (47 to 51 lane cycles, between the
       required 32 and 71). A lane that misses it, or has a longer gap inside
       a frame, is held out until its own reset. The specification states
       that a whole-frame slip cannot be seen at the ports.
     - ``+test=frame_errors +part=slip`` (one-lane gaps of 100, 120, 150 and
       180 cycles), ``+test=frame_errors +part=framing`` (lane 3 late by 47
       and by 52 cycles), and model tests ``test_gap_holds_lane_out``,
       ``test_gap_without_holdout_mixes_frames`` and ``test_gap_limit_edge``
   * - L3
     - moderate
     - A long frame was flagged only after its flush had completed its slot,
       so dropping it would have sent part of a frame.
     - A frame stands at 128 words. Extra symbols are discarded and counted,
       and a short frame is found at the lane's next frame start.
     - ``+test=frame_errors +part=framing`` (a short frame of 120 symbols and
       a long one of 154)
   * - L4
     - moderate
     - A reset of one side of an asynchronous FIFO left the other pointer in
       place. After a core reset at pointer 13 the core saw 15 words in an
       8-word FIFO and popped stale words.
     - Either side's reset clears both pointers, and the FIFO resumes at the
       lane's next frame start.
     - ``+test=resets`` with ``+reset=core``, ``+reset=lane`` and
       ``+reset=ring``: each reset alone in mid-traffic, with an access in the
       first cycle after it ends
   * - L5
     - minor
     - A core reset at output word 50 let two more words out, one of them a
       codeword start.
     - The core reset stops the bus at a word boundary, and the decoder takes
       ``core_rst_n`` too. A lane or ring reset never drops a slot whose read
       has begun.
     - ``+test=resets +reset=core`` (core resets in mid-read) and
       ``+test=resets +reset=lane`` (each lane reset while the previous frame
       is read)
   * - L6
     - minor
     - One top scan port pair cannot serve six clock domains, and chain links
       into a late group break hold in shift mode.
     - At least one chain per domain (22 at the top), and offset groups kept
       together in their chains.
     - scan shift simulation through every chain (``make target-scan``), and
       shift-mode hold at the fast corner in sign-off, met on the partition
       with +15.6 ps (*Sign-off of the lane partition*). Sign-off has not yet
       run on the top.
   * - B1
     - serious
     - A late exchange group is half a partition's registers. At 100 ps it
       moves the mean clock arrival by 50 ps and leaves 3.5 ps of the 53.5 ps
       port-register window.
     - The late group is the decision registers, about a tenth of the
       registers, and share times offset stays under 15 ps.
     - sign-off's clock check of port registers at every corner of
       ``sdd_lane``, 21.5 ps of the 53.5 ps (*Sign-off of the lane
       partition*), and the offset table (``make target-offsets``), with share
       times offset 10.4 ps
   * - B2
     - serious
     - 48 mW of SRAM on about 0.05 mm2 fed at points on a 50 um pitch gives an
       estimated 2.7 to 3.9% at the top alone, against a 2% share.
     - Split 2.5% top and 0.5% partition. Bumps are modelled along the straps
       under their pads, and M8 and M9 are widened over the bank columns.
     - sign-off's IR check at both levels and their sum (``make target-ir``).
       The partition drops 0.234% (*Sign-off of the lane partition*).
       Sign-off has not yet run on the top.
   * - B3
     - moderate
     - 72 um partitions at 58% hold 3,007 um2, while about 3,900 scan flops
       and 22,000 other cells need about 3,400 um2.
     - About 78 um at W = 8 in the plan, and the outline sized from the first
       synthesis with scan flops after W is set. At W = 6 the core is 82.40 x
       82.35 um at 58.1%, and the die 147.42 x 378.81 um.
     - run records *First synthesis and the choice of W* and *Top through
       placement around the routed partition*, and the utilization check
       (``make target-utilization``)
   * - B4
     - moderate
     - Clocking the SRAM input registers with the early bank group cancels the
       offset at the macro pins. A slow-corner offset of 60 ps is only about
       33 ps at the fast corner.
     - Feeder registers follow late groups only. The bank offset is at least
       30 ps at the fast corner after derates, and each macro's skew to its
       input registers is within 15 ps there.
     - fast-corner hold at the macro pins in sign-off, the offset table at both
       corners (``make target-offsets``) and the hold-buffer area check
       (``make target-hold``). The flow's own clock report on the routed top
       is in *Top clock trees, routing and GDS*, where the bank lead at the
       fast corner and one macro's input registers still miss.
   * - B5
     - minor
     - Sign-off reads the locked cell count as the planned size and allows 1.5
       times it, while the lock holds twice the estimate.
     - None. The locked count is a ceiling, because synthesis settings alone
       move the count by half. The planned sizes stay 26,000 and 16,000 and
       the counts are reported against them.
     - sign-off's size check, and the counts against the plan in the
       specification's Sizes and sign-off levels (28,608 and 13,329 cells)

Second review
=============

A second review of the fixed plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix in the specification
     - Covered by
   * - R1
     - serious
     - Window after a reset. Lanes 1 to 3 lead lane 0 by 20 cycles, and a
       core reset ends between their frame starts and lane 0's. Lane 0
       resumes at once and opens a slot, and lanes 1 to 3 resume a frame
       later. Under the plan's rule the window expiry held lanes 1 to 3 out,
       and a plain core reset left the block dropping every frame until three
       lane resets.
     - A lane is aligned only after it has completed a slot. An unaligned lane
       whose start misses the window opens the next slot, and only aligned
       lanes are held out, when a slot opened by an aligned lane expires. The
       reference model found one more case, a lane reset after the lane had
       finished its part of a slot but before the slot completed. A lane that
       loses alignment after joining a slot therefore stays unaligned when the
       slot completes.
     - ``+test=resets +reset=rejoin`` (core resets released between the lanes'
       frame starts), ``+test=resets +reset=lane`` (lane reset in mid-frame),
       and model tests ``test_lane_reset_rejoins`` and
       ``test_lane_reset_literal_rule_fails``
   * - R2
     - serious
     - First frame after a lane reset. The lane would accept frames at once
       with its reset configuration, so its first frames would be decoded with
       the wrong levels and delivered as good.
     - After a lane reset, frame starts are ignored until the configuration
       reload has been captured, and the reload is applied at the first
       accepted frame start.
     - ``+test=resets +reset=lane`` (a frame start in the first cycle after the
       lane reset), ``+test=resets +reset=ring`` (lane 2 reset inside a ring
       reset), and ``+test=config``
   * - R3
     - moderate
     - Bus order. The plan paired words *w* and *w+16* into a codeword but did
       not say in which order words leave. Sent in numeric order, the halves
       of a codeword are 16 cycles apart and a decoder taking consecutive
       pairs would bring O3 back. The plan also said that neighbouring
       positions fall 16 words apart, which is wrong.
     - Bus order 0, 16, 1, 17, ..., 15, 31, 32, 48, ..., with the two words of
       a codeword back to back and ``llr_cw_start`` on the first. Positions
       *p* and *p+1* lie in words *w* and *w+1*, which belong to different
       codewords, and the two bits of a symbol lie 64 words apart.
     - map check of the bus order, and the word-by-word bus comparison in
       every run, ``+test=workload`` among them
   * - R4
     - serious
     - Held-out flag across a core reset. The plan left open where the flag
       lives. Kept in the sequencer, it would be cleared by a core reset. A
       lane slipped by 120 cycles is then 24 cycles ahead of the others' next
       frame and, with every lane unaligned, joins it, so mixed frames would
       be delivered as good.
     - The held-out flag lives in the lane's own domain and only that lane's
       reset clears it. The sequencer reads it through a synchronizer, so a
       core reset never readmits a slipped lane.
     - ``+test=resets +reset=holdout`` (a held-out lane stays out across a
       core reset), and model test ``test_holdout_survives_core_reset``
   * - R5
     - moderate
     - Reload of a half-written configuration. A lane reset while software
       had written two of four new levels would reload the lane from the live
       registers, and that lane would decode with a set nobody had committed.
       A commit during a transfer could also change the data under a request.
     - The ring keeps a committed copy, changed only by a commit or a ring
       reset and never during a transfer, and every transfer sends that copy.
       A commit written during a transfer waits.
     - ``+test=config`` (a lane reset between staged writes, and a commit
       during a transfer), and ``+test=resets +reset=lane`` with staged values
       left uncommitted

Review of the top's second implementation
==========================================

The top of release 1.3 was implemented again with lane erasure in its
sources. Its review found three faults of release 1.2, each shown on that
release's layout or records.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - moderate
     - Scan hops across gated leaves. The chains were stitched by place after
       global placement, before the trees existed. Every FIFO row has its own
       clock gate, so a chain went from row to row and from leaf to leaf, and
       a hop onto a leaf that the tree clocked later needed delay for hold at
       FF in shift mode. Release 1.2 carried 2,780 hold cells (5.65% of the
       top's cell area), 1,844 of them on hops between FIFO storage flops.
     - The chains are ordered again once the trees stand: leaf by leaf, from
       the latest clock arrival at FF to the earliest, so a hop between
       leaves lands on an earlier clock, and by the nearest flop within a
       leaf. The leaf nearest to ``scan_out`` goes last. Each chain keeps its
       flops, ports, domain and length.
     - the own hold-buffer check with its 2.0% target (402 cells, 0.77%),
       sign-off's hold check at FF in both modes, and the scan shift
       simulation through every chain (run 17)
   * - T2
     - moderate
     - Bank lead judged on a mean. The check bounded the group's mean lead at
       FF (38.4 ps), while the four lane 3 banks led their registers by only
       29.6 to 30.0 ps each against the 30 ps of the plan (run 12). Their
       clocks came from the centre node over the longest wires, and their
       registers' taps could not be delayed further within the insertion
       aim.
     - Each of the 32 bank clock pins is judged on its own. A lane whose banks
       lead by too little takes its bank clock from the spine repeater, one
       trunk stage earlier, trimmed by delay stages or pads. Lane 0's banks,
       at the end of the longest bank clock wire, which the centre node's
       input shared, still led by only 24.6 to 26.2 ps (run 16). They now
       have a feed of their own from the spine repeater's input with a
       repeater half way, and the centre node waits behind one stage, so
       that every register comes later by the insertion that the feed freed.
       Every pin leads by 30.6 ps or more.
     - the own offset check on every bank clock pin at FF (run 17), and the
       trial builds of runs 15 and 17
   * - T3
     - moderate
     - An ECO kept beside the sources. Release 1.2 held lane erasure only as
       patches applied to a copy, so the sources, the testbench and the
       mutants of the top were those without the ``ERASE`` register, and a
       respin from the sources would have lost it. Once the patches are taken
       in, the ECO stage applies them a second time and fails.
     - The patches are applied to ``rtl/``, ``model/`` and ``tb/``, and the
       ECO stage, its configuration, own checks and lockstep comparison leave
       the build. The partition's bench list names the two new modules, and
       the erase crossing is in the top's configuration. Release 1.2 is
       rebuilt from its own commit.
     - sign-off's lock check against the locked testbench after ECO 1, and
       the bench, coverage and mutants drawn over the whole top in CI (27 of
       30 and 16 of 20 caught)


Review of ECO 2
===============

ECO 2 adds the ring's address error flag and the metal revision on release
1.3's base layers. Its review worked five cases through the change.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - moderate
     - An unmapped access now changes state. Up to release 1.3 a read or
       write of an unmapped address changed nothing, and a bench or firmware
       that probes such addresses and then reads ``STATUS`` expects the old
       value.
     - The interface states the new rule: such an access changes no register
       but ``ADDRESS_ERROR``, which both reads and writes set, and a
       ``STATUS`` read answers with the flag after the access. Unmapped
       addresses still read 0.
     - ``+test=config`` after ECO 2 (unmapped reads and writes one by one,
       each followed by a ``STATUS`` read, and the zero answer), and the
       lockstep run against release 1.3, in which only ``STATUS`` [15:12]
       and [9] differ (run 18)
   * - E2
     - serious
     - A changed ``ID``. Firmware identifies the block by all 16 bits of
       ``ID``, so an ``ID`` that encoded the revision would make it reject
       the part.
     - ``ID`` stays 0x5DD0, and the revision goes into ``STATUS`` [15:12].
     - the testbench's ``ID`` check at start-up and in the address sweep of
       ``+test=config``, and ``REVISION`` in every ``STATUS`` response
   * - E3
     - serious
     - The flag's flop at a chain end. Chain 21 starts and ends at nets that
       run to the scan pins on M5, so a flop put first or last would redraw
       a net with wires on M5 and V4, masks that the change must not touch.
     - The flop goes between two neighbouring flops of the chain beside the
       ring's spare groups (``level[18]`` and ``level[5]``), and only nets on
       M1 to M4 are routed again.
     - sign-off's ``[frozen]`` check of V4 to V9 and M5 to M9 against release
       1.3 (no change, run 18), and the mask list (M2 to M4, V1 to V3)
   * - E4
     - moderate
     - Chain 21's length and polarity change. With one more flop the chain
       has 362 flops and its output is no longer inverted, so the chip's
       patterns for release 1.3 fail on release 1.4.
     - The integration notes give chain 21's length and polarity for each
       revision, and the ECO stage writes its own chain report, traced
       through the final database, from which the scan shift takes every
       chain.
     - the scan shift through every chain of the ECO's top (chain 21: 362
       flops, not inverted, run 18)
   * - E5
     - moderate
     - The ECO's mutants and coverage unchecked. The top's CI run draws its
       mutants over the released RTL, so a weak test of the changed ring
       node would pass unseen.
     - CI also builds the patched copy and runs lock, design, bench,
       coverage and mutants on the ECO's configuration, whose kept modules
       put the mutants on the ring node (and on the top module, which
       sign-off cannot keep).
     - the CI log (``bench-eco2``)

Review of speed grade 2
=======================

Speed grade 2 offers the block for lanes at 28.125 GBd on the die of release
2.0, which serves both grades. Its review worked seven cases through the
plan before the layouts were built again.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - A power bound that forgets the register files' allowance. Sign-off
       adds 3.2 mW for each bank to the grade 2 figure. Release 1.2's 189.2
       mW scaled as a whole by the clock ratio (200.3 mW) scales its 48 mW
       allowance to 50.8 mW where sign-off adds 51.2 mW, so it would leave
       the logic 0.4 mW less than the scaled figure means.
     - ``signoff/sdd_top_grade2.toml`` bounds ``power_mw`` at 200.7 mW:
       release 1.2's figure without its 16 x 3.0 mW, scaled by 1.125 / 1.0625,
       plus 16 x 3.2 mW. ``signoff/sdd_top.toml`` keeps 189.2 mW at grade 1's
       clocks on the same layout.
     - sign-off's goals check at both grades (run 19: 199.32 mW against 200.7 mW at grade 2 and 188.48 mW against 189.2 mW at grade 1)
   * - G2
     - serious
     - The bench's ring clock scaled with ``+period_ns``. At grade 2's period
       the bench drove the ring at 9.44 ns, faster than the 10 ns of every
       constraint, which sign-off's power check refuses, and the drop check
       with it.
     - The bench holds ``ring_clk`` at 10 ns whatever ``+period_ns`` gives;
       the core and lane clocks keep their ratio.
     - every bench run at ``+period_ns`` 0.9411 and 0.8888 (``signoff run
       --only bench`` on ``sdd_top.toml`` and ``sdd_top_grade2.toml``, both
       PASS), and the power and drop checks at grade 2 (run 19: the workload drives the ring at 10 ns and both pass)
   * - G3
     - serious
     - Clock figures judged before routing. In run 17 the offsets, the bank
       lead and the insertion moved by more than their margins between global
       route and the routed top, so a reading at placement would mislead.
     - The first grade 2 build takes the top through the clock trees and
       routing, and the own checks judge bank lead, macro skew and insertion
       on the routed top.
     - the own checks on run 19's routed top (run 19: insertion 339.3 ps and every macro but one within 15 ps pass; lane 2's banks lead by only 24.4 to 26.2 ps at FF and ``u_bank11`` is 15.0 ps off), and closed by the release run: the routed stage's exit check and the own checks on release 2.0's layouts (run 21)
   * - G4
     - serious
     - The flat deficit. Release 1.3's layout, timed flat at grade 2, misses
       setup by about 18 ps on the lane clocks' decision-register paths.
     - The partition is built with grade 2's constraints, so its repairs see
       the shorter lane period.
     - ``make paths`` on release 1.3's layout at grade 2 (-17.2 ps, 388
       endpoints into the decision registers) and on run 19's (+35.5 ps, no failing endpoint)
   * - G5
     - moderate
     - One verdict for two grades. A layout that passes at grade 1 but not
       at grade 2 could be read as signed off for both, and a release 1.4
       part could no longer be rebuilt once its ECO stage left the build.
     - The README gives each grade's verdict: grade 1 when ``sdd_lane`` and
       ``sdd_top`` pass, grade 2 when all four pass. It names commit 8e3d77a
       as the one that rebuilds release 1.4 with its DEFs, and run 18 as its
       sign-off.
     - the README
   * - G6
     - serious
     - A crossing bound of one grade 1 core period (941 ps), which exceeds a
       grade 2 period, so a crossing could take more than a cycle of the
       faster clock.
     - Every crossing's maximum delay is grade 2's core period, 888 ps, in
       both grades, written from one table.
     - the constraints (``scripts/speed_grades.py --check`` in CI) and
       sign-off's crossings and exceptions checks at both grades (run 19, both PASS)
   * - G7
     - moderate
     - Two dies under one revision. Release 2.0's scan chains and every mask
       differ from release 1.4's, so a test program that read 1 on both
       would load the wrong patterns.
     - ``STATUS`` [15:12] ``REVISION`` reads 2 on the new die.
     - the bench, which checks ``REVISION`` in every ``STATUS`` response and
       fails in every run on an RTL that reads 1

Review of the bank lead closure
===============================

Lane 2's bank clocks came out short on run 19's routed top. This review
worked five cases through the fix before release 2.0 was built.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - H1
     - serious
     - A clock trim that stops at 30.0 ps on the placement estimate comes
       out short once routed. In run 19 lane 2 was set 6 ps above lane 0 on
       the estimate and came out 8.5 ps below it routed.
     - A last routing stage of the top (``flow/sdd_top/bank_clock_eco.tcl``)
       measures every bank pin on routed, extracted wires, trims a short
       lane below its first trim stage, routes and extracts each edit before
       judging it, and hands on its database only when its exit check
       passes. The clock scripts also trim the near lanes after every lane
       has moved, which was most of the miss (run 20).
     - the stage's exit check in every build (on run 19's routed top it
       failed 9 items with no edit allowed, and took lane 2 from 24.4 to
       39.3 ps with one), and the release run (run 21)
   * - H2
     - serious
     - A change on the spine repeater's output net moves the centre node
       and every ``core_clk`` register, with lane 0's lead 2.9 ps over its
       bound and the insertion 10.7 ps under its.
     - The stage changes only cells below a lane's first trim stage, which
       it finds by following the pins' clock paths to that net, and never
       the net's pins or their masters.
     - the stage's exit check of every pin, macro, the group, insertion and
       skew (run 20's build: lane 0 32.8 ps, insertion 339.6 ps), and the
       release run (run 21)
   * - H3
     - moderate
     - Release 1.4 has no grade 2 sign-off, and cannot get one, since the
       locked bench expects ``REVISION`` 2 and its own bench scaled the ring
       clock. A comparison could present it as judged at grade 2.
     - Release 1.4's grade 2 column holds only run 19's flat timing of
       release 1.3's layout at grade 2, named as such, with power and drop
       marked not run.
     - the README's release table
   * - H4
     - moderate
     - The lock excludes ``tb/extra`` and ``tb/pending``, so a check that
       compared the whole bench folder would refuse the kept directed bench.
     - The rule is ``signoff lock`` passing with the directed bench kept;
       CI runs the lock on all four configurations.
     - CI's lock steps
   * - H5
     - moderate
     - The pending rows could carry old figures, the power aim could be
       judged at the wrong grade, and a bank lead miss could be read as
       affecting one grade only.
     - ``power_own`` carries the release run's figures and is judged at
       grade 1's clocks with grade 2's beside it; the README says that a bank
       lead miss, a figure of the one layout at FF, leaves both grades
       unsigned.
     - ``signoff/pending`` and the README after the release run (run 21)

Faults of release 2.0
=====================

Three faults of release 2.0 broke promises of *Balakar-SDD interface* at the
ports. Release 2.1 mends each in the RTL, the reference model and the
specification. Each directed run named here fails on release 2.0's RTL and
passes on release 2.1's.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - serious
     - The window was timed from the pop of each lane's first word, which
       the partition emits at block index 10, so every valid gap before that
       index moved it. Lane 2 starting 32 lane cycles late with a gap of 20
       before index 1 to 10 missed the window and was held out, and lane 1
       starting 60 cycles early with two gaps of 25 joined.
     - The lane interface counts its frame starts in a Gray count that the
       sequencer reads through a synchronizer. Each step joins or opens a
       slot and reserves it, and the first word binds to the reservation
       by the count that it carries through the FIFO.
     - ``sdd_frame_rules_tb`` ``+test=gap_window`` and
       ``+test=gap_window_far``, the model's
       ``test_gaps_before_first_word_still_join`` and
       ``test_early_start_never_joins``
   * - F2
     - serious
     - Lanes 0 and 1 start 30 lane cycles before lanes 2 and 3, and lane 0 is
       reset in between. Its loss dropped the slot that lanes 0 and 1 had
       joined, lanes 2 and 3 opened a new one, and its expiry held lane 1
       out. A gap hold-out of lane 0 at the same point held out lanes 0
       and 1.
     - A slot dropped for a lost lane takes the alignment of every lane that
       had joined it. A slot also forgets that its opener was aligned once
       the opener loses alignment, so a short frame found after its lane
       opened a slot holds nobody out.
     - ``+test=reset_holdout`` and ``+test=gap_holdout``, the model's
       ``test_lane_reset_takes_peer_alignment``,
       ``test_gap_hold_out_takes_peer_alignment`` and
       ``test_short_frame_clears_opener``
   * - F3
     - moderate
     - A ``STATUS`` read in the ring cycle that took a commit answered
       0x2000, with commit pending already clear and ``TRANSFER`` not yet
       set, so firmware polling for the end of a commit stopped at once.
     - The take shows in ``TRANSFER``, and the read answers 0x20F0.
     - ``+test=status_commit``

Faults of release 2.1
=====================

Release 2.1 lost a whole frame after frames that ended early, and its die read
the same ``REVISION`` as release 2.0's. Release 2.2 mends both in the RTL, the
reference model and the specification. Each run of the directed bench named
here fails on release 2.1's RTL and passes on release 2.2's, and the model's
tests in ``ShortFrameTest`` fail on release 2.1's model.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Every lane sends a frame of one valid symbol and then its whole frame,
       lanes 1 to 3 behind lane 0 by 1 to 32 lane cycles. Lane 0's whole
       frame start dropped the one-symbol frame's slot and opened another,
       the one-symbol frames of lanes 1 to 3 joined that one, and their own
       whole frame starts dropped it with lane 0's whole frame.
     - A short frame no longer drops its slot. At the lane's next frame
       start it gives up its place, and the next frame normally takes the
       same slot again.
     - ``sdd_frame_rules_tb`` ``+test=short_one``, the model's
       ``test_one_symbol_frames_give_up_places``
   * - S2
     - serious
     - The same with short frames of 11 to 19 valid symbols, and with lanes 1
       to 3 behind by more than the short frame's length. The slot was
       dropped at the next frame start or at the next frame-start word,
       before lanes 1 to 3 had joined it, and their short frames took the
       next slot. Release 2.0 lost these frames too.
     - The lane interface steps a whole count at block index 137, so every
       short frame gives up its place at the next frame start, however long
       it was. The slot's window starts again when its first lane moves on,
       so the lanes that follow rejoin within 32 lane cycles of it.
     - ``+test=short_long`` (short frames of 2 to 137 symbols, skews below
       and above their length), the model's
       ``test_short_frames_keep_their_slot``
   * - S3
     - serious
     - Every lane sends 12 valid symbols, three frames of one symbol and a
       whole frame. The whole frame's 2-bit count equalled the first
       frame's while that frame's first word was still on its way, so the
       word bound to the whole frame's slot, which was then dropped as
       short.
     - The FIFO carries no tag. A first count at block index 10 moves the
       reservation to a pending slot, which the next first word takes, and
       that word always comes before the lane's next first count.
     - ``+test=short_burst``, the model's
       ``test_burst_counts_every_short_frame``, and the bound assertion
       that a first-count step never meets a frame-start word
       (``make check-invariants``)
   * - S4
     - moderate
     - Release 2.1's die read ``REVISION`` 2 like release 2.0's, although
       its masks and scan chains 16 to 20 differ, so a test program that
       chooses by ``REVISION`` shifted release 2.0's chain lengths.
     - Release 2.2's die reads 3.
     - the register map after reset in the main bench, ``+test=status_commit``
   * - S5
     - serious
     - A first form of the mend kept a slot dropped for a short frame open
       to joins until its window ended. Lane 0 sends a short frame of 11
       symbols and its whole frame, and lanes 1 to 3 start only a whole
       frame 3 and 47 lane cycles after lane 0's whole frame start (the
       case of ``sdd_survivor_tb``). Lanes 1 and 2 joined the dropped slot,
       and the frame was lost.
     - Short frames give up their places instead, as in S2, so lane 0's
       whole frame takes the slot again and lanes 1 to 3 join it there.
     - ``sdd_survivor_tb`` ``+test=slots``

Faults of release 2.2
=====================

Release 2.2 restarted a slot's join window whenever a lane that gave up a
short frame took the slot back ahead of the others, and completed the slot
once all four lanes had written it. Release 2.3 mends this in the RTL, the
reference model and the specification (Frame sequencing, Joining window).
Each run named here fails on release 2.2's RTL and passes on release 2.3's,
and the model's tests in ``FarJoinTest`` pass on release 2.3's model.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - serious
     - Lanes 0, 1 and 3 start frame 2 in lane cycle *t*. Lane 2 sends frames
       of 40 symbols from *t* and *t* + 40 and its whole frame from *t* + 80.
       Each short frame restarted the slot's window, and lane 2's whole
       frame completed the slot 80 lane cycles after the other lanes' frame
       starts. Three short frames of 30 to 47 symbols let starts up to 127
       lane cycles apart leave as one frame.
     - Every lane keeps the age of its latest frame start, and every slot
       notes which lanes' latest starts went into it. A join or rejoin marks
       every other lane whose part is not young or not its latest start as
       too old, its own next rejoin clears the mark, and a slot with a mark
       never completes and expires. Frame 2 is dropped, the two short
       frames and the slot are counted, and no lane is held out.
     - ``sdd_frame_rules_tb`` ``+test=far_short`` (two and three short
       frames on lanes 0, 2 and 3), the model's
       ``test_short_frames_on_one_lane``
   * - J2
     - serious
     - Lanes 0 and 1 start frame 2 at *t*, lane 3 sends 40 symbols from *t*
       and its whole frame from *t* + 40, and lane 2, which has slipped,
       starts its whole frame alone at *t* + 60. Lane 3's short frame
       restarted the window that lane 2 then joined, and the frame left with
       starts 60 lane cycles apart. Release 2.2's interface had weakened its
       promise to allow it.
     - As J1. Lanes 0 and 1 are marked too old when lane 2 joins, and the
       slot expires. Lane 2 joined, so nobody is held out. A lane 45 lane
       cycles late still joins.
     - ``+test=far_slipped`` (lane 2 at 55, 60 and 70 lane cycles after
       lane 3's short frame of 40 or 47 symbols, lane 1 at 70 after lane
       2's short frame of 30), the model's ``test_slipped_lane`` and
       ``test_near_lane_joins``
   * - J3
     - moderate
     - Release 2.3's masks and scan chain 20 differ from release 2.2's.
     - Release 2.3's die reads ``REVISION`` 4.
     - the register map after reset in the main bench,
       ``+test=status_commit``, ``sdd_survivor_tb`` ``+test=slots``

Known limit
===========

A lane whose frame starts stay outside the window without its ever having been
aligned is never held out. Every frame is then dropped and counted, and no
held-out bit shows which lane is at fault. A lane that sends another frame's
symbols in the right cycles (a slip of a whole frame) cannot be seen at the
ports at all. Both stand as stated in the specification, because the ports
carry no frame number.
