Clean sign-off of release 1.1
=============================

Release 1.0 had one open item, the bank clocks' lead at FF after derates
(28.1 ps against 30 ps, record 09). That figure charged the derates on the
whole clock path, the trunk shared by the bank pins and the registers
included. The timer's clock reconvergence pessimism removal takes that shared
part out of every hold check, so no hold path into a macro ever saw 28.1 ps.
The own check now measures the lead from the clock paths' last common pin
(*Target scripts*, Clock scripts), and the top's abstract now leaves the PLL
keep-out open below M8. Neither change touches a layout.

The run
-------

``make signoff THREADS=8 RUN=12`` ran once as one command on a fresh clone of
commit d074100, with an empty build folder. It took 4,138 s (69 minutes) with
eight threads for every step and ``signoff`` with ``-j 8``, and exited 0. The
layouts are those of run 11: the top's DEF has the SHA-256 a67a8b57ad36 and
the partition's ea518662df38.

Verdicts::

    SIGNOFF PASS sdd_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS sdd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in this clone, since no lock folder
stood beside it; CI runs it on every landing, where it passes. Otherwise the
items are those of run 11, with the same figures: setup +50.0 and +229.9 ps at
SS, hold +15.6 and +15.1 ps at FF, static drop 0.234% and 1.242%, power 15.8
and 189.2 mW, mutants 86.7% / 70% and 90% / 80%. ``signoff/pending`` was empty.

Own checks
----------

``make signoff-scripts`` passed all 168 items (167 in run 11, plus the
cross-check below).

==================================  =========  ==========================================
Check                               Items      Result
==================================  =========  ==========================================
utilization                         2          61.06% routed, within 55 to 62.6%
SLVT share                          2          0% at both levels
hold-buffer area                    2          0.92% and 5.65%
insertion                           5          core 340.7 ps, lanes 405.9 to 424.6 ps
skew                                5          core 10.6 ps, lanes 19.0 to 37.2 ps
offsets                             38         bank lead at FF 38.4 ps from the common pin
IR of both levels                   2          VDD 1.459%, VSS 1.020%
flat timing                         64         setup +40.8 ps, hold +4.7 ps, both modes
scan shift                          26         every chain of both levels
four-state reset                    22         no control output unknown after reset
==================================  =========  ==========================================

The bank lead, both ways, from this run::

    pass  sdd_top bank clocks early at FF after derates: 38.4 ps (at least 30 ps), derated below the last common pin; 28.1 ps with derates on the whole path

The 32 bank pins lead by 29.6 to 51.1 ps each: lane 0's banks by 31.5 to
33.0 ps, lane 1's by 48.9 to 51.1 ps, lane 2's by 41.0 to 41.5 ps and lane
3's, at the far end of the longest bank wires, by 29.6 to 30.0 ps. The check
bounds the group's mean, as it bounds every group's offset.

Cross-check against the timer
-----------------------------

The check reports the worst hold path into the inputs of
``u_bank13.u_ram/wclk`` at FF, on sign-off's own extraction of this run
(``build/sdd_top/signoff/parasitics/FF.spef``) with the functional
constraints::

    Startpoint: u_wxbar3.bank_write_address[13]$_DFF_P_
    Endpoint: u_bank13.u_ram (rising edge-triggered flip-flop clocked by core_clk)
       12.5951   14.7719 ^ core_clk_head/Y (BUFx16f_ASAP7_75t_L)
       25.2544   40.0264 ^ core_clk_spine/Y (BUFx16f_ASAP7_75t_L)
       28.8821   68.9085 ^ core_clk_centre/Y (BUFx16f_ASAP7_75t_L)
       44.7065  113.6150 ^ core_clk_pair_north/Y (BUFx16f_ASAP7_75t_L)
       ...
        1.0742  183.7772 ^ u_wxbar3.bank_write_address[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
       ...
       33.0847   79.2630 ^ core_clk_centre/Y (BUFx16f_ASAP7_75t_L)
       57.7733  137.0363 ^ bank_clock_3_west/Y (BUFx12f_ASAP7_75t_L)
       24.1932  161.2294 ^ u_bank13.u_write_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
        2.6679  163.8973 ^ u_bank13.u_ram/wclk (fakeregfile_128x64)
        8.0000  171.8973   clock uncertainty
      -10.3545  161.5428   clock reconvergence pessimism
       55.0000  216.5428   library hold time
                19.8863   slack (MET)

The launch clock arrives at 183.8 ps, the capture clock at 163.9 ps, and the
credit is 10.4 ps, so the clock paths leave this check a lead of 30.2 ps. The
credit is the late less the early arrival at ``core_clk_centre/Y``, the last
pin the two paths share. The own method gives this pair 30.4 ps on the
hand-off extraction (common pin ``core_clk_centre/Y``, credit 10.2 ps), and
the check requires the two to agree within 3 ps::

    pass  sdd_top lead of the cross-checked pair against the timer: 0.2 ps (at most 3 ps) apart (30.4 against 30.2 ps)

``u_bank13.u_ram/wclk`` against every core register leads by 29.8 ps; the
pair's own figure is 0.6 ps more, because this input register's clock
arrives a little after the registers' mean.

The planted case ``bank_lead_bad`` of ``make scripts-faults``, a bank whose
clock branches off beside the registers' leaf after a trunk of 12 buffers,
fails the check at -38.3 ps (-59.9 ps over the whole path).

The abstract
------------

``make views`` wrote the top's abstract with the keep-out cut out of the
obstructions on M1 to M7 and on the implant layers, and M8 and M9 obstructed
over the whole outline::

    LAYER M7 ;
     RECT  0.000 0.000 102.420 378.810 ;
     RECT  102.420 0.000 147.420 333.810 ;
    LAYER M8 ;
     RECT  0 0 147.42 378.81 ;

and logged ``FLW-0943 the keep-out is open in the abstract on the 13 layers
that the database keeps free there``. With the cut skipped in a scratch copy
of the script, the step stopped with ``FLW-0942 the abstract still obstructs
M1 over the keep-out 102.42 333.81 147.42 378.81``. The partition has no
keep-out, and its abstract is uncut. The other views have the sizes of run
11; the top's LEF grew from 99,462 to 100,045 bytes.

``signoff run --release`` then ran on the same build, the lock beside it,
with ``-j 4`` for each level, and gave::

    SIGNOFF PASS sdd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS sdd_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Release 1.1 is this build, from commit d074100. Every sign-off check and every
own check passed, so release 1.1 is signed off.
