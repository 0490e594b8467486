ECO 1, lane erasure, on the released top
========================================

The request: when a lane's optical channel loses signal, firmware must be
able to erase that lane's soft bits, so that the inner decoder sees LLRs of 0
from it. The change comes as an ECO on the routed top of release 1.1, and the
partitions stay as they are. *Balakar-SDD interface*, Lane erasure, gives the
behaviour, and ``flow/README.rst`` the stage.

How the change was built
------------------------

The RTL change is two new modules and their wiring, as patches
(``eco/eco1_lane_erase``). ``sdd_erase_register`` sits in the ring node and
ORs its read value into response bits 3:0 ahead of the node's output
register, so that the released read mux stays as it is. ``sdd_lane_erase``
sits between each FIFO's read register and its write crossbar's word
register. The change is therefore additive in the netlist: new cells, and
the data inputs of 256 word registers and 4 output register bits taken over,
with their old nets as the new logic's inputs.

The cells come from synthesis of the two modules on their own, 73 cells for
a lane erasure and 29 for the register. The stage adds 26 inverters for the
true value of released registers (the kit's scan flop has an inverted output
only), where no inverter already hangs on the flop's output. Legalization
moved 118 new cells up to 8.6 um from their first places, since the rows near
the FIFO registers are full. Repair then buffered the long erase levels from
the ring node to the lanes and the 64-load decision nets (62 buffers), and
timing repair added 24 and removed 2, sizing only new cells.

The router's own command for a changed netlist was tried first, with the
patched RTL's whole synthesis as the new netlist. On the released database it
would have swapped 5,258 registers back to plain flops and removed 8,127
cells, the clock trees, scan and hold buffers among them, because that
netlist has none of the layout's own cells. It was not used.

Two faults of the first tries were fixed before this record:

* A new scan flop at the head of chain 21 hung on the old chain end's net,
  which the stage held untouched, and sign-off's slew check failed there
  (354.5 ps against 320 ps at SS). Repairs may now buffer a start net that
  gained a data or scan load of the new cells, never a clock net.
* Two tap cells moved 0.2 um, because they lost their own placement status
  between two legalizations. Start cells now stay locked from the first step
  to the last and take back their own status at the end.

Before and after
----------------

The ECO stage ran on the database of run 12 (``make final-sdd_top_eco1``, 2
minutes). Sign-off's checks of placement, routing, timing, electrical rules
and the frozen items ran on the result with ``-j 8``.

================================  ==============  ==============
Figure                            release 1.1     after ECO 1
================================  ==============  ==============
placed instances                  21,595          22,026
cell area                         3,500.7 um2     3,541.6 um2
setup slack, SS, func             +229.9 ps       +215.3 ps
setup slack, SS, shift            +297.9 ps       +297.9 ps
hold slack, FF                    +15.1 ps        +15.1 ps
hold-buffer area                  5.65%           5.58%
core_clk insertion at SS          340.7 ps        340.7 ps
core_clk skew at SS               10.6 ps         10.4 ps
chains 20 and 21                  1,733 and 357   1,745 and 361
================================  ==============  ==============

The new worst setup path runs from ``u_fifo0.rd_frame_start`` through the
frame decision and its buffers to ``u_wxbar0.word[51]``, the erase decision
of lane 0 travelling from the FIFO registers in the middle of the core down
to lane 0's word registers. Repair buffered the 64-load decision net as a
string of eight buffers along the word registers, which costs about 390 ps
of the path but leaves 215 ps (sign-off, run 14)::

    0.4359 ^ u_fifo0.rd_frame_start$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    0.4928 ^ u_erase0._010_/Y (INVx1_ASAP7_75t_R)
    0.5414 ^ u_erase0._012_/Y (AO332x1_ASAP7_75t_L)
    0.5833 ^ load_slew9105/Y (BUFx2_ASAP7_75t_L)
    ...
    0.9263 ^ rebuffer9137/Y (BUFx2_ASAP7_75t_L)
    0.9796 ^ u_erase0._064_/Y (AND2x2_ASAP7_75t_R)
    0.9803 ^ u_wxbar0.word[51]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

The picture shows the new cells and the wires of every net that touches
them: the AND gates beside each lane's word registers along the west bank
column, and the decision, synchronizer and value inverters among the FIFO
registers in the middle.

.. image:: ../doc/images/sdd_top_eco1.png
   :width: 200px
   :alt: The ECO's new cells and the wires of the nets they touch

Sign-off's frozen check::

    PASS  frozen       7 of 7 items passed
    figures: cells_added 431, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 747

Ports, pins, pin order, outline, placement and the clock tree are unchanged,
the clock tree but for the 16 new registers on its leaves. The router found
no violation and no antenna.

What else was run
-----------------

* ``make eco1-lockstep``: the released bench, which never writes ``ERASE``,
  on the released and the ECO's final netlists side by side. All twelve runs
  matched at every clock edge (3,587 to 17,926 core cycles a run). With one
  output buffer of the ECO's netlist turned into an inverter, every run
  failed. The equivalence tool was tried for this claim and cannot make it,
  since it holds inputs at constants but not a register.
* The equivalence tool on the ECO's final netlist against the patched RTL,
  with the hints of the patched synthesis, gave no answer in 10 minutes
  (exit 2): the hints describe the whole resynthesized netlist, not the
  released one with the ECO's cells. Sign-off's own ``equiv`` (against the
  patched synthesis) and ``rtl`` (against the patched RTL) proved the ECO's
  netlist on the first try's layout; the final run repeats them.
* Sign-off's mutants, drawn in the changed modules only (the ring node, the
  top and the two new ones): with the first bench 25 of 30 were caught. Every
  mutant of the new logic was caught, and the five survivors lay in the
  released ring node's counts, staged registers and request hold. The ECO's
  bench now checks the discard counts exactly across two ``CLEAR_COUNTS``,
  reads back every staged register with a value and its inverse, and watches
  ``STATUS.TRANSFER`` after a commit; all 30 and all 20 control mutants were
  then caught.
* The target checks on the ECO's database: SLVT, hold buffers, insertion,
  skew, flat timing, the scan shift through every chain (chain 20 now 1,745
  flops, returning its input inverted) and the four-state reset all passed.

Sign-off's bench, placement, size, slack, routing, exceptions and power
checks then wrote the ECO's main figures into ``runs/signoff.csv`` (``signoff
run --record``): 189.2 mW in the workload, 25.005 symbols a core cycle, and
13,417 cells in the patched RTL's whole synthesis against 13,283 released.
Not run here: the rule deck, LVS, gate simulation and the drop of the final
layout, which the clean run of the release does.
