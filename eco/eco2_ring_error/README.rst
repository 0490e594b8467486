ECO 2, ring address error flag
==============================

ECO 2 adds ``STATUS`` [9] ``ADDRESS_ERROR``, its clear by ``CONTROL`` [2]
``CLEAR_ERROR``, and ``STATUS`` [15:12] ``REVISION`` = 1 to the ring node
(*Balakar-SDD interface*, Register ring). It is a change of the metal layers
on release 1.3's top, made with the spare cells that release placed.

The released sources stay as they are. The patches here change a copy of
``rtl``, ``model``, ``tb`` and ``designs`` in ``build/sdd_top_eco2/src``, in
the order ``rtl.patch`` (the ring node), ``model.patch`` (the ring's address
map, ``STATUS`` fields and flag in the reference model, with unit tests) and
``tb.patch`` (the flag and ``REVISION`` in every ``STATUS`` response of the
testbench, the sweep of mapped and unmapped addresses, clears and resets in
``+test=config``, the flag across a ring reset in ``+test=resets
+reset=ring``, and the directed bench's ``STATUS`` value), with ``make
eco2-sources``. The layout change is the stage in ``flow/sdd_top_eco2``.

``lockstep/`` runs the released testbench on release 1.3's top and on the
top after the ECO side by side and compares their outputs (``make
eco2-lockstep``). ``mask_diff.py`` lists the GDS layers that differ between
the two (``make eco2-masks``).
