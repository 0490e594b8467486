Core clock trunk of equal depth
===============================

This run rebuilt the top's core clock trunk and the bank clocks from the
placed top (``make final-sdd_top views-sdd_top target-insertion target-skew
target-offsets``), on the frozen RTL and the partition of record 07. It is
the fourth attempt at the bank lead at the fast corner, after the three of
record 06.

Finding
-------

``flow/sdd_top/clock_trunk.tcl`` said that every tap stood behind the same
number of cells, but its loop chained the nodes. The head drove node 3,
node 3 drove node 2 and so on, so stripe 0's tap stood behind five trunk
cells and stripe 3's behind two. Node 3's output arrived at 66.2 ps and
node 1's at 137.4 ps at SS, and the tree builder delayed the northern
stripes' trees to match the south. The core insertion came out at 345.5 ps
in sign-off's flat timing, which left no room to delay lane 0's registers
for the bank offset. The input registers of ``u_bank1``'s read port also
spread by 33.0 ps at FF because one of them stood just north of the stripe
boundary and hung on stripe 1's tap.

Fix
---

The trunk is now a head under the port, a repeater on the spine, a centre
node halfway between the stripes, and a pair node for stripes 0 and 1 and
one for stripes 2 and 3, each driving its two taps. Every tap stands
behind four cells, and the wires from the centre node to the taps are of
about one length. Every register in front of a bank's inputs hangs on the
tap of the bank's own lane. The bank clocks branch off at the centre node,
one stage ahead of the pair nodes, through a buffer for each lane and
column among its four gates. Stage arrivals before routing (SS, FF)::

    [INFO FLW-0995] core_clk_head output at 30.3 ps slow, 16.7 ps fast
    [INFO FLW-0995] core_clk_spine output at 72.3 ps slow, 46.2 ps fast
    [INFO FLW-0995] core_clk_centre output at 121.2 ps slow, 78.1 ps fast
    [INFO FLW-0995] core_clk_pair_south output at 187.3 ps slow, 127.3 ps fast
    [INFO FLW-0995] core_clk_pair_north output at 192.5 ps slow, 132.7 ps fast

Where the bank clocks hang was decided on these tries, each judged on the
clock figures after the tree stage and the best one routed:

=====================================================  ==========  ===========  ==========
Bank clocks                                            Insertion   Lead at SS   Lead at FF
=====================================================  ==========  ===========  ==========
on the pair nodes, a buffer among each lane's gates    331.3       48 to 58     6 to 16
on the centre node, same buffers                       345.0       73 to 92     25 to 39
same, with the spine repeater                          337.3       78 to 100    24 to 45
on the centre node, buffers beside it                  344.4       28 to 96     -33 to 41
on the centre node, buffers halfway to the gates       324.4       55 to 100    -3 to 48
on the centre node, a buffer a lane and column (kept)  337.8       84 to 106    28 to 51
on a bank centre node of their own beside the centre   343.5       82 to 103    24 to 45 (routed)
=====================================================  ==========  ===========  ==========

Insertion is the latest register at SS, and the leads are each macro pin's
against its own input registers, at FF after derates (``clock_plan.rpt``),
all before routing but the leads of the last row. Routing took the kept
form's leads to 80 to 101 ps at SS and 29 to 50 ps at FF.
A buffer that drives the long wire to a lane's eight gates itself came out
slower than the centre node driving the wire into one buffer among them.
The separate bank centre node gave the most lead at SS, but the registers
then took two ``BUFx4`` delay stages, whose delay shrinks at FF while the
banks' long wires do not, so the lead at FF fell. The kept form delays each
tap by one ``BUFx12f`` stage of about 17 ps, the largest step that stays
within the insertion aim of 345 ps, and pads no gate.

Results
-------

The own checks (``make target-insertion target-skew target-offsets``) on
the routed top, before and after:

===============================================  ==============  ===============  ==========
Figure                                           Chained trunk   Equal depth      Target
                                                 (runs 06, 08)   (this run)
===============================================  ==============  ===============  ==========
core_clk insertion, SS                           345.5 ps        340.7 ps         350 ps
core_clk skew, SS                                39.0 ps         10.6 ps          80 ps
bank clocks offset, SS / FF                      -83.8 / -52.4   -90.5 / -54.4    120 ps
bank clocks early at FF after derates            27.2 ps         28.1 ps          30 ps
worst macro against its input registers, FF      33.0 ps         12.4 ps          15 ps
setup slack, SS (flow)                           +209.1 ps       +220.9 ps        0
hold slack, FF (flow)                            +14.2 ps        +15.3 ps         0
hold buffers                                     5.75%           5.65%            10%
===============================================  ==============  ===============  ==========

The macro figure is the largest gap between a macro's input registers and
its pin beyond the scheduled offset. It was 33.0 ps at ``u_bank1`` and
17.1 ps at ``u_bank12`` and ``u_bank14``, and is now 12.4 ps at ``u_bank4``,
whose lane leads by more than the group's mean.

Offset table
------------

``doc/offsets.rst`` gave the bank clocks one row, with -22.1 ps of setup
slack gained, which hid what the offset buys: the read paths out of the
macros through the bank select gain the offset, and the write paths into
the macros lose it. The table now gives each its own row, regenerated on
this layout:

===========================  ===========  ===============  ============  ===============
Bank clocks                  Offset SS    Worst setup SS   Setup gained  Hold left at FF
===========================  ===========  ===============  ============  ===============
read paths (from ``rclk``)   -90.4 ps     +444.9 ps        +90.4 ps      +132.5 ps
write paths (into the pins)  -90.5 ps     +337.3 ps        -90.5 ps      +17.5 ps
===========================  ===========  ===============  ============  ===============

A last try sized each tap's delay stage, from ``BUFx4`` up, until the
stripe's latest register just met an aim of 344 ps before routing. The
stripes took stages of 16.6 to 22.2 ps, the core insertion rose to 345.3 ps
and its skew to 15.0 ps, and the bank lead at FF after derates came out at
27.9 ps, no better, because the latest registers, in lane 0's write
crossbar, bound the other stripes' means. That try was not kept.

What still misses
-----------------

The bank clocks lead by 28.1 ps at FF after derates, against 30 ps. The
insertion limit binds the register side: the trunk down to the centre node
is common to both sides and takes about 120 ps at SS, and the registers'
own branch about 190 ps more. The banks' branch takes about 100 ps, so the
offset is about 90 ps at SS. It shrinks to 0.6 times that at FF, since the
long wires to the outer lanes' banks do not speed up with the cells, and
the derates, taken here on the whole clock path, remove another 26 ps. The
check reads the group's mean, and the outer lanes' banks (0 and 3) lead by
about 10 ps less than the inner ones. A lead of 30 ps at FF would need about
100 ps at SS, at the top of the 80 to 100 ps band, with the registers at
the insertion limit. The row ``bank_offset_ff`` stays in ``signoff/pending``
with this figure. The macro spread is met, so its row is gone.

Nothing in this run was signed off. Timing through the banks rests on their
typical-only model and is an estimate.
